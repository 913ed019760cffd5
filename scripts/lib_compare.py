#!/usr/bin/env python3
# Liberty comparison of two views of one cell

import argparse
import bisect
import csv
import re
import sys
import time

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def log(message):
    print(f"lib_compare: {message}", flush=True)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    root = Group("file", [])
    stack = [root]

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""

        # Read a simple attribute: name : value ;
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue

        # Read a group or a complex attribute: name ( arguments ) { ... } or ;
        if following != "(":
            raise ValueError(f"unexpected '{following}' after '{name}'")
        end = position + 2
        arguments = []
        while end < len(tokens) and tokens[end] != ")":
            if tokens[end] != ",":
                arguments.append(unquote(tokens[end]))
            end += 1
        end += 1
        if end < len(tokens) and tokens[end] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 1
        else:
            stack[-1].complex.setdefault(name, []).append(arguments)
            position = end
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def unit_scale(text, units, what):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"cannot read the {what} unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


class Library:
    def __init__(self, path, cell_name):
        library = parse_liberty(path)
        self.time_scale = unit_scale(library.attributes.get("time_unit"), TIME_UNITS, "time")
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[0]) != 2:
            raise ValueError("no capacitive_load_unit")
        self.capacitance_scale = unit_scale(" ".join(load_unit[0]), CAPACITANCE_UNITS, "capacitance")
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.name()] = [numbers(template.complex[f"index_{axis}"][0])
                                               for axis in (1, 2, 3) if f"index_{axis}" in template.complex]
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells named {cell_name}")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.add_pin(group)
            elif group.kind in ("bus", "bundle"):
                for pin in group.children("pin"):
                    self.add_pin(pin)

    def add_pin(self, group):
        capacitances = {name: float(group.attributes[name]) * self.capacitance_scale
                        for name in CAPACITANCES if name in group.attributes}
        arcs = {}
        for timing in group.children("timing"):
            key = tuple(timing.attributes.get(name, "") for name in
                        ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond"))
            occurrence = 1
            while key + (occurrence,) in arcs:
                occurrence += 1
            arcs[key + (occurrence,)] = {table.kind: self.table(table) for table in timing.groups if table.kind in TABLES}
        for name in group.arguments:
            self.pins[name] = {"direction": group.attributes.get("direction", ""), "capacitances": capacitances,
                               "arcs": arcs}

    def table(self, group):
        indexes = [numbers(group.complex[f"index_{axis}"][0]) if f"index_{axis}" in group.complex else None
                   for axis in (1, 2, 3)]
        template = self.templates.get(group.name(), [])
        indexes = [index if index is not None else (template[axis] if axis < len(template) else None)
                   for axis, index in enumerate(indexes)]
        indexes = [index for index in indexes if index is not None]
        rows = [[value * self.time_scale for value in numbers([row])] for row in group.complex.get("values", [[]])[0]]
        if len(indexes) > 2:
            raise ValueError("three-dimensional tables are not compared")
        if len(indexes) == 1 and len(rows) == 1:
            rows = [[value] for value in rows[0]]
        return {"indexes": indexes, "rows": rows}


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    weight = (point - low) / (high - low) if high != low else 0.0
    return values[slot] + weight * (values[slot + 1] - values[slot])


def table_value(table, first, second):
    indexes = table["indexes"]
    rows = table["rows"]
    if not indexes:
        return rows[0][0]
    column = [interpolate(indexes[0], [row[column] for row in rows], first) for column in range(len(rows[0]))]
    if len(indexes) == 1:
        return column[0]
    return interpolate(indexes[1], column, second)


def table_difference(old, new):
    same_index = old["indexes"] == new["indexes"]
    if same_index and len(old["rows"]) == len(new["rows"]):
        differences = [new_value - old_value for old_row, new_row in zip(old["rows"], new["rows"])
                       for old_value, new_value in zip(old_row, new_row)]
        if len(differences) == sum(len(row) for row in old["rows"]):
            return max(differences, key=abs), False

    # Interpolate the new table at the old table's points, because the index moved
    first = old["indexes"][0] if old["indexes"] else [0.0]
    second = old["indexes"][1] if len(old["indexes"]) > 1 else [0.0]
    differences = [table_value(new, x, y) - table_value(old, x, y) for x in first for y in second]
    return max(differences, key=abs), True


def pin_group(pin):
    return re.sub(r"\[[0-9]+\]", "[*]", pin)


def describe_arc(key):
    related, timing_type, sense, when, condition, occurrence = key
    words = [f"from {related}" if related else "", timing_type or "combinational", sense,
             f"when {when}" if when else "", f"sdf_cond {condition}" if condition else "",
             f"#{occurrence}" if occurrence > 1 else ""]
    return " ".join(word for word in words if word)


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty views of one cell, pin by pin and arc by arc.")
    parser.add_argument("old", help="Liberty file of the released view")
    parser.add_argument("new", help="Liberty file of the changed view")
    parser.add_argument("--cell", required=True, help="cell to compare")
    parser.add_argument("--max-ps", type=float, help="largest timing change allowed, ps")
    parser.add_argument("--csv", help="CSV of every compared table and capacitance")
    args = parser.parse_args()

    # Read both views
    libraries = []
    for label, path in (("old", args.old), ("new", args.new)):
        start = time.time()
        log(f"reading {label} {path}")
        try:
            libraries.append(Library(path, args.cell))
        except (OSError, ValueError, KeyError, IndexError) as error:
            log(f"FAIL: cannot read {path}: {error}")
            return 1
        library = libraries[-1]
        arcs = sum(len(pin["arcs"]) for pin in library.pins.values())
        log(f"read {label} in {time.time() - start:.1f} s: {len(library.pins)} pins, {arcs} arcs, "
            f"time unit {library.time_scale:g} ps, capacitance unit {library.capacitance_scale:g} fF")
    old, new = libraries
    failures = []
    rows = []
    groups = {}

    # List pins added or removed
    removed_pins = sorted(set(old.pins) - set(new.pins))
    added_pins = sorted(set(new.pins) - set(old.pins))
    if removed_pins:
        failures.append(f"{len(removed_pins)} pins removed: {', '.join(removed_pins[:5])}")
    if added_pins:
        failures.append(f"{len(added_pins)} pins added: {', '.join(added_pins[:5])}")

    # Compare pin by pin
    arc_count = 0
    table_count = 0
    for pin in sorted(set(old.pins) & set(new.pins)):
        old_pin = old.pins[pin]
        new_pin = new.pins[pin]
        summary = groups.setdefault(pin_group(pin), {"pins": 0, "arcs": 0, "time": (0.0, ""), "capacitance": (0.0, "")})
        summary["pins"] += 1
        if old_pin["direction"] != new_pin["direction"]:
            failures.append(f"pin {pin} changed direction from {old_pin['direction']} to {new_pin['direction']}")

        # Compare the capacitances
        for name in CAPACITANCES:
            if (name in old_pin["capacitances"]) != (name in new_pin["capacitances"]):
                failures.append(f"pin {pin}: {name} is given in one view only")
                continue
            if name not in old_pin["capacitances"]:
                continue
            change = new_pin["capacitances"][name] - old_pin["capacitances"][name]
            rows.append([pin_group(pin), pin, "", "", "", "", "", name, f"{change:.6f}", "fF", ""])
            if abs(change) > abs(summary["capacitance"][0]):
                summary["capacitance"] = (change, f"{pin} {name}")

        # Compare the arcs and their tables
        for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
            failures.append(f"arc removed: pin {pin} {describe_arc(key)}")
        for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
            failures.append(f"arc added: pin {pin} {describe_arc(key)}")
        for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
            arc_count += 1
            summary["arcs"] += 1
            old_tables = old_pin["arcs"][key]
            new_tables = new_pin["arcs"][key]
            for table in TABLES:
                if (table in old_tables) != (table in new_tables):
                    failures.append(f"pin {pin} {describe_arc(key)}: {table} is given in one view only")
                    continue
                if table not in old_tables:
                    continue
                table_count += 1
                change, index_changed = table_difference(old_tables[table], new_tables[table])
                rows.append([pin_group(pin), pin, *key[:5], table, f"{change:.4f}", "ps",
                             "yes" if index_changed else "no"])
                if abs(change) > abs(summary["time"][0]):
                    summary["time"] = (change, f"{pin} {describe_arc(key)} {table}")

    # Summarize by pin group
    log(f"compared {len(set(old.pins) & set(new.pins))} pins, {arc_count} arcs and {table_count} tables")
    width = max([len(name) for name in groups] + [5])
    print(f"{'group':<{width}}  pins  arcs  largest_ps  largest_fF  at")
    for name in sorted(groups):
        summary = groups[name]
        print(f"{name:<{width}}  {summary['pins']:4d}  {summary['arcs']:4d}  {summary['time'][0]:+10.3f}  "
              f"{summary['capacitance'][0]:+10.4f}  {summary['time'][1] or '-'}")
    largest_time = max((summary["time"] for summary in groups.values()), key=lambda item: abs(item[0]),
                       default=(0.0, ""))
    largest_capacitance = max((summary["capacitance"] for summary in groups.values()), key=lambda item: abs(item[0]),
                              default=(0.0, ""))
    log(f"total: largest timing change {largest_time[0]:+.3f} ps at {largest_time[1] or '-'}, "
        f"largest capacitance change {largest_capacitance[0]:+.4f} fF at {largest_capacitance[1] or '-'}")
    if args.max_ps is not None and abs(largest_time[0]) > args.max_ps:
        failures.append(f"largest timing change {largest_time[0]:+.3f} ps at {largest_time[1]} is over the bound of "
                        f"{args.max_ps:g} ps")

    # Write every comparison
    if args.csv:
        with open(args.csv, "w", newline="") as output:
            output.write(f"# generated by scripts/lib_compare.py from {args.old} and {args.new}\n")
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(["group", "pin", "related_pin", "timing_type", "timing_sense", "when", "sdf_cond",
                             "quantity", "largest_change", "unit", "index_changed"])
            writer.writerows(rows)
        log(f"wrote {args.csv}")

    # Give the verdict
    for failure in failures[:20]:
        log(f"FAIL: {failure}")
    if len(failures) > 20:
        log(f"FAIL: and {len(failures) - 20} more")
    if failures:
        return 1
    log(f"PASS: {len(groups)} pin groups, {arc_count} arcs, largest change {largest_time[0]:+.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
