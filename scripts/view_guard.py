#!/usr/bin/env python3
"""Guard band on a block's timing view.

The view is interpolated between its slew points, and its clock pins load the clock's driver with
their whole capacitance at once, where flat timing sees the wire's resistance shield part of it.
Both make a view's clock arrive a little late, which reads optimistic for setup at the inputs and
for hold at the outputs. This script widens every check and every early clock-to-output time by
the guard band, so that the view is pessimistic everywhere:

- setup constraints grow by the guard, and hold constraints by the hold guard, which is larger, since
  an input pin's own lumped load delays the data as the clock pin's delays the clock, and a late
  datum reads optimistic for hold;
- early clock-to-output delays (the groups with an sdf_cond) shrink by the guard;
- late clock-to-output delays, transitions, pulse widths and clock-tree paths stay as written.

It fails on a view that it cannot read whole: no timing group, a clock-to-output pin without both
an early and a late group, an early group above its late one, or an arc of a kind that it does not
know how to guard.
"""

import argparse
import os
import re
import sys


def say(message):
    print(f"view_guard: {message}", flush=True)


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
SETUPS = {"setup_rising", "setup_falling"}
HOLDS = {"hold_rising", "hold_falling"}
EDGES = {"rising_edge", "falling_edge"}
KEPT = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def shift_values(text, delta):
    """Add delta to every number between the quotes of a values() statement."""
    def one(match):
        return f"{float(match.group(0)) + delta:.4f}".rstrip("0").rstrip(".")

    def quoted(match):
        return '"' + NUMBER.sub(one, match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', quoted, text)


def first_values(text):
    """The numbers of a values() statement, in order."""
    numbers = []
    for part in re.findall(r'"([^"]*)"', text):
        numbers += [float(n) for n in NUMBER.findall(part)]
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guard", type=float, required=True,
                        help="ps to add to every setup check and to take off every early clock-to-output time")
    parser.add_argument("--hold-guard", type=float, help="ps to add to every hold check (default: --guard)")
    parser.add_argument("--view", required=True, help="the view as written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.hold_guard is None:
        args.hold_guard = args.guard

    lines = open(args.view).read().split("\n")
    out = []
    pin = None
    group = None          # attributes of the timing() group being read
    table = None          # name of the table being read inside it
    statement = None      # lines of the values() statement being read
    depth = 0
    counts = {"setups": 0, "holds": 0, "early": 0, "late": 0, "kept": 0}
    edges = {}            # (pin, related pin) -> {"early": [values], "late": [values]}
    pending = []          # output lines of the group, held until its kind is known

    def close_group():
        nonlocal group, pending
        kind = group.get("type")
        if kind is None:
            say(f"FAIL: a timing group of pin {pin} has no timing_type")
            sys.exit(1)
        if kind in SETUPS:
            delta, name = args.guard, "setups"
        elif kind in HOLDS:
            delta, name = args.hold_guard, "holds"
        elif kind in EDGES:
            early = "sdf_cond" in group
            delta, name = (-args.guard, "early") if early else (0.0, "late")
            values = {table_name: values for table_name, values in group["tables"]
                      if table_name.startswith("cell_")}
            edges.setdefault((pin, group.get("related")), {}).setdefault(name, []).append(values)
        elif kind in KEPT:
            delta, name = 0.0, "kept"
        else:
            say(f"FAIL: pin {pin}: no guard for arcs of type {kind}")
            sys.exit(1)
        counts[name] += 1
        for kind_of_line, text, table_name in pending:
            guarded = kind_of_line == "values" and delta != 0.0 and (
                (name in ("setups", "holds") and table_name.endswith("_constraint")) or
                (name == "early" and table_name.startswith("cell_")))
            out.append(shift_values(text, delta) if guarded else text)
        group = None
        pending = []

    for line in lines:
        stripped = line.strip()
        if group is None:
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
            if match:
                pin = match.group(1)
            if re.match(r"timing\s*\(\s*\)\s*\{", stripped):
                group = {"tables": []}
                depth = 1
                pending = [("text", line, None)]
                continue
            out.append(line)
            continue
        # Inside a timing group
        if statement is not None:
            statement.append(line)
            if ");" in stripped:
                text = "\n".join(statement)
                pending.append(("values", text, table))
                group["tables"].append((table, first_values(text)))
                statement = None
            continue
        match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if match and depth == 1:
            key, value = match.groups()
            if key == "timing_type":
                group["type"] = value
            elif key == "related_pin":
                group["related"] = value
            elif key == "sdf_cond":
                group["sdf_cond"] = value
        match = re.match(r"(\w+)\s*\(", stripped)
        if match and stripped.endswith("{"):
            table = match.group(1)
        if stripped.startswith("values"):
            statement = [line]
            if ");" in stripped:
                text = line
                pending.append(("values", text, table))
                group["tables"].append((table, first_values(text)))
                statement = None
            continue
        pending.append(("text", line, None))
        depth += stripped.count("{") - stripped.count("}")
        if depth == 0:
            close_group()

    if group is not None or statement is not None:
        say(f"FAIL: {args.view} ends inside a timing group")
        return 1
    if counts["setups"] + counts["holds"] == 0 or counts["early"] + counts["late"] == 0:
        say(f"FAIL: {args.view} holds no setup, hold or clock-to-output arcs")
        return 1
    for (output, related), kinds in sorted(edges.items()):
        if len(kinds.get("early", [])) != 1 or len(kinds.get("late", [])) != 1:
            say(f"FAIL: pin {output} from {related} has {len(kinds.get('early', []))} early and "
                f"{len(kinds.get('late', []))} late clock-to-output groups, not one of each")
            return 1
        # The two groups may have different load points, so compare each table's range
        early, late = kinds["early"][0], kinds["late"][0]
        if sorted(early) != sorted(late) or not early or any(
                min(early[name]) > min(late[name]) or max(early[name]) > max(late[name]) for name in early):
            say(f"FAIL: pin {output} from {related}: the early clock-to-output group is not below the late one")
            return 1

    # Name the source by its base name and drop the writer's own stamp, so that a rebuild in any
    # checkout gives the same file
    header = (f"/* Generated by scripts/view_guard.py from {os.path.basename(args.view)} (scripts/strip_view.tcl): "
              f"guard band of {args.guard:g} ps on setup and early clock-to-output, {args.hold_guard:g} ps on hold */")
    out = [line for line in out if not re.match(r"^\s*/\*\s*generated-by:", line)]
    with open(args.out, "w") as handle:
        handle.write(header + "\n" + "\n".join(out))
    say(f"{args.out}: {counts['setups']} setup groups {args.guard:+g} ps, {counts['holds']} hold groups "
        f"{args.hold_guard:+g} ps, {counts['early']} early clock-to-output groups {-args.guard:+g} ps, "
        f"{counts['late']} late and {counts['kept']} other groups kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
