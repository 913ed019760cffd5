#!/usr/bin/env python3
"""Port budget table of the strip and its partitions, from the sign-off configurations."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib


def say(message):
    print(f"budget_table: {message}", flush=True)


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = list(config.get("timing", {}).get("port", []))
    for include in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        entries += load(include)
    return entries


def port_clocks(path):
    """Clock of every port delay, and the clocks that the constraints create on a source.

    A port delay on a virtual clock (the strip's outside registers, CLOCK_launch and CLOCK_capture)
    counts for the clock whose name the virtual clock's begins with.
    """
    text = re.sub(r"\\\n", " ", open(path).read())
    created = re.findall(r"^\s*create_clock\s(.*)$", text, re.M)
    clocks = []
    virtual = []
    for line in created:
        name = re.search(r"-name\s+(\S+)", line)
        if name:
            (clocks if re.search(r"\[get_(ports|pins)\s", line) else virtual).append(name.group(1))
    owner = {}
    for name in virtual:
        owners = [clock for clock in clocks if name.startswith(clock + "_")]
        owner[name] = max(owners, key=len) if owners else name
    ports = {}
    for line in text.splitlines():
        if not re.match(r"\s*set_(input|output)_delay\s", line):
            continue
        clock = re.search(r"-clock\s+(\S+)", line)
        names = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not (clock and names):
            return clocks, None
        for name in names.group(1).split():
            ports.setdefault(name, set()).add(owner.get(clock.group(1), clock.group(1)))
    return clocks, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=signoff/LEVEL.toml")
    parser.add_argument("--sdc", action="append", required=True,
                        help="LEVEL:MODE=constraints, whose port delays or clocks give each group's clock")
    parser.add_argument("--reference", action="append", default=[],
                        help="a flat timing log, whose reference lines give the clock arrival of each mode and corner")
    parser.add_argument("--insertion", action="append", default=[], help="a partition view's insertion file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Clock arrival that the budgets count from, by level, clock, mode and corner
    references = {}
    for path in args.reference:
        for line in open(path):
            match = re.match(r"flat_timing: (\w+) (\w+): reference (\w+) ([0-9.]+) ps at ([^,\s]+)", line)
            if match:
                mode, corner, clock, time, pin = match.groups()
                references[("huia_acc", clock, mode, corner)] = f"{time} ps at {pin}"
    for path in args.insertion:
        for line in open(path):
            words = line.split()
            if len(words) == 4:
                for mode in ("func", "shift"):
                    references[(words[0], words[1], mode, words[2])] = \
                        f"{words[3]} ps after the clock pin (mean register arrival)"
    say(f"{len(references)} clock references read")

    # Clocks of each level and mode from its constraints
    constraints = {}
    for entry in args.sdc:
        key, path = entry.split("=")
        level, mode = key.split(":")
        clocks, ports = port_clocks(path)
        if ports is None and len(clocks) != 1:
            say(f"FAIL: {path} gives {len(clocks)} clocks and no port delay by name, so the groups' clocks are unknown")
            return 1
        constraints[(level, mode)] = (clocks, ports)
        say(f"{level} {mode}: clocks {' '.join(clocks)}, " +
            ("every port on the only clock" if ports is None else f"{len(ports)} ports with a delay"))

    # One row per level, port group, mode and clock
    rows = []
    failed = 0
    for entry in args.level:
        level, path = entry.split("=")
        ports_entries = load(path)
        for port in ports_entries:
            for mode in port.get("modes", ["func"]):
                if (level, mode) not in constraints:
                    say(f"FAIL: no constraints of {level} in mode {mode}")
                    return 1
                clocks, delays = constraints[(level, mode)]
                if delays is None:
                    by_clock = {clocks[0]: None}
                else:
                    # A catch-all group takes only the ports that no named group of the mode claims
                    named = [pattern for other in ports_entries if mode in other.get("modes", ["func"])
                             and other["name"] != ["*"] for pattern in other["name"]]
                    by_clock = {}
                    for name, names_clocks in delays.items():
                        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in port["name"]):
                            continue
                        if port["name"] == ["*"] and any(fnmatch.fnmatchcase(name, pattern) for pattern in named):
                            continue
                        for clock in names_clocks:
                            by_clock.setdefault(clock, []).append(name)
                if not by_clock:
                    say(f"FAIL: {level} {' '.join(port['name'])} {mode}: no port of the group has a delay")
                    failed += 1
                    continue
                for clock, names in sorted(by_clock.items()):
                    row = {"level": level, "ports": " ".join(port["name"]), "mode": mode, "clock": clock}
                    if names is not None and len(by_clock) > 1:
                        row["ports"] += f" on {clock} ({len(names)} ports)"
                    for kind in ("input", "output"):
                        if f"{kind}_ns" in port:
                            row[f"{kind}_min_ps"], row[f"{kind}_max_ps"] = (round(1000 * value) for value in port[f"{kind}_ns"])
                        elif f"{kind}_pct" in port:
                            row[f"{kind}_min_ps"], row[f"{kind}_max_ps"] = (f"{value}%" for value in port[f"{kind}_pct"])
                    for corner in ("slow", "fast"):
                        reference = references.get((level, clock, mode, corner))
                        if reference is None:
                            say(f"FAIL: {level} {row['ports']} {mode}: no reference of {clock} at {corner}")
                            failed += 1
                        row[f"reference_{corner}"] = reference or ""
                    rows.append(row)
    if not rows:
        say("FAIL: no [[timing.port]] entry")
        return 1
    if failed:
        say(f"FAIL: {failed} groups without a clock reference")
        return 1
    fields = ["level", "ports", "mode", "clock", "input_min_ps", "input_max_ps", "output_min_ps", "output_max_ps",
              "reference_slow", "reference_fast"]
    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by scripts/budget_table.py from the sign-off configurations, the hand-off constraints "
                     "and flat timing (make handoff)\n")
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {len(rows)} budget rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
