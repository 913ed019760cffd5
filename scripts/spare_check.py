#!/usr/bin/env python3
# Spare cell check

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_")
TIE = re.compile(r"^TIE(HI|LO)")
FILL = re.compile(r"^(FILLER|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF)")
SCAN_PINS = ("SI", "SE")


class CheckError(Exception):
    pass


class Result:
    def __init__(self):
        self.failures = 0

    def note(self, text):
        print(f"spare_check: {text}", flush=True)

    def fail(self, text):
        print(f"spare_check: FAIL: {text}", flush=True)
        self.failures += 1


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "block": False, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if site is not None and master is None:
                        sites[site] = size
                        site = None
                    elif master is not None and pin is None:
                        master["size"] = size
                elif master is not None and words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif master is not None and words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and master is not None and words[1] in masters:
                    master = None
    if not masters:
        raise CheckError(f"no cell in the LEF files {paths}")
    return masters, sites


def statements(handle, first):
    """Statements of a DEF section, each as its words, up to the section's END."""
    words = list(first)
    for line in handle:
        stripped = line.split()
        if stripped[:1] == ["END"] and not words:
            return
        words.extend(stripped)
        if words and words[-1] == ";":
            yield words
            words = []
        elif words[:1] == ["END"]:
            return


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }.get(orient, (x, y))


def read_def(path):
    layout = {"units": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                layout["units"] = float(words[3])
            elif words[0] == "ROW":
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, []):
                    if statement[0] != "-":
                        continue
                    name, master = statement[1], statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED"):
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    layout["components"][name] = (master, place)
            elif words[0] == "PINS":
                for statement in statements(handle, []):
                    if statement[0] != "-":
                        continue
                    pin = {"net": None, "use": "SIGNAL", "rect": None, "place": None}
                    for index, word in enumerate(statement):
                        if word == "NET":
                            pin["net"] = statement[index + 1]
                        elif word == "USE":
                            pin["use"] = statement[index + 1]
                        elif word == "LAYER" and pin["rect"] is None:
                            numbers = [int(value) for value in statement[index + 3:index + 10] if value.lstrip("-").isdigit()]
                            pin["rect"] = numbers[:4]
                        elif word in ("PLACED", "FIXED") and pin["place"] is None:
                            pin["place"] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    layout["pins"][statement[1]] = pin
            elif words[0] == "NETS":
                for statement in statements(handle, []):
                    if statement[0] != "-":
                        continue
                    connections = []
                    index = 2
                    while index + 3 < len(statement) and statement[index] == "(":
                        connections.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    layout["nets"][statement[1]] = connections
    if layout["units"] is None or not layout["rows"] or not layout["components"]:
        raise CheckError(f"{path} is no placed DEF (units, rows or components missing)")
    return layout


def centre_of(layout, masters, name):
    master, place = layout["components"][name]
    if place is None:
        raise CheckError(f"{name} is not placed")
    width, height = masters[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = layout["units"]
    return (x / units + width / 2, y / units + height / 2)


def pin_centre(layout, pin):
    x, y, orient = pin["place"]
    xl, yl, xh, yh = pin["rect"]
    dx, dy = orient_point((xl + xh) / 2, (yl + yh) / 2, orient)
    return ((x + dx) / layout["units"], (y + dy) / layout["units"])


def register_group(name):
    plain = name.replace("\\", "")
    if "." in plain[1:]:
        return plain.split(".")[0]
    return re.sub(r"[\[$].*$", "", plain)


def utilization(layout, masters, sites):
    units = layout["units"]
    xl = min(row[1] for row in layout["rows"]) / units
    yl = min(row[2] for row in layout["rows"]) / units
    xh = max(row[1] + row[3] * row[4] for row in layout["rows"]) / units
    height = max(sites[row[0]][1] for row in layout["rows"])
    yh = max(row[2] for row in layout["rows"]) / units + height
    area = 0.0
    for master, place in layout["components"].values():
        if FILL.match(master):
            continue
        width, tall = masters[master]["size"]
        area += width * tall
    return 100.0 * area / ((xh - xl) * (yh - yl))


def check(args):
    result = Result()
    masters, sites = read_lefs(args.lef)
    result.note(f"read {len(masters)} cells from {len(args.lef)} LEF files")
    layout = read_def(args.def_file)
    missing = sorted({master for master, _ in layout["components"].values() if master not in masters})
    if missing:
        raise CheckError(f"no LEF for {', '.join(missing[:5])}")
    for row in layout["rows"]:
        if row[0] not in sites:
            raise CheckError(f"no LEF for site {row[0]}")
    result.note(f"read {len(layout['components'])} components and {len(layout['nets'])} nets from {args.def_file}")

    # Pins on nets
    pin_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return masters[layout["components"][inst][0]]["pins"].get(pin, {}).get("direction", "INPUT")

    # Clusters
    clusters = collections.defaultdict(list)
    for name, (master, _) in layout["components"].items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    if not clusters:
        result.fail("no spare clusters in the layout")
        return result
    centres = {}
    spare_count = 0
    tie_count = 0
    spare_area = 0.0
    for index in sorted(clusters):
        members = clusters[index]
        points = [centre_of(layout, masters, name) for name in members]
        centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        ties = [name for name in members if TIE.match(layout["components"][name][0])]
        kinds = collections.Counter(layout["components"][name][0].split("_")[0] for name in members if name not in ties)
        spare_count += len(members) - len(ties)
        tie_count += len(ties)
        for name in members:
            width, height = masters[layout["components"][name][0]]["size"]
            spare_area += width * height
        tie_kinds = sorted(TIE.match(layout["components"][name][0]).group(1) for name in ties)
        result.note(f"cluster c{index} at ({centres[index][0]:.1f}, {centres[index][1]:.1f}): "
                    f"{len(members) - len(ties)} spares ({' '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
                    f"ties {' '.join(tie_kinds)}")
        if tie_kinds != ["HI", "LO"]:
            result.fail(f"cluster c{index} has ties {tie_kinds}, not one TIEHI and one TIELO")

    # Inputs on tie nets, outputs open
    spare_names = {name for members in clusters.values() for name in members}
    tie_nets = set()
    for name in spare_names:
        master = layout["components"][name][0]
        if not TIE.match(master):
            continue
        for pin, info in masters[master]["pins"].items():
            if info["direction"] == "OUTPUT" and (name, pin) in pin_net:
                tie_nets.add(pin_net[(name, pin)])
    for net in sorted(tie_nets):
        drivers = [(inst, pin) for inst, pin in layout["nets"][net] if direction(inst, pin) in ("OUTPUT", "PORT", "INOUT")]
        others = [(inst, pin) for inst, pin in layout["nets"][net] if inst not in spare_names]
        if len(drivers) != 1:
            result.fail(f"tie net {net} has {len(drivers)} drivers")
        for inst, pin in others:
            result.fail(f"tie net {net} also reaches {inst} pin {pin}")
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        unknown = sorted(used - spare_names)
        if unknown:
            raise CheckError(f"the list of spares in use names cells that are no spares: {', '.join(unknown[:5])}")
        result.note(f"{len(used)} spares in use by a fix, left out of the tie checks: {' '.join(sorted(used))}")
    inputs = 0
    for name in sorted(spare_names):
        master = layout["components"][name][0]
        if TIE.match(master) or name in used:
            continue
        for pin, info in sorted(masters[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "OUTPUT":
                if net is not None and len(layout["nets"][net]) > 1:
                    result.fail(f"{name} pin {pin} drives net {net}")
                continue
            inputs += 1
            if net is None:
                result.fail(f"{name} pin {pin} is unconnected")
            elif net not in tie_nets:
                result.fail(f"{name} pin {pin} is on net {net}, which no spare tie cell drives")
    result.note(f"{inputs} spare inputs checked on {len(tie_nets)} tie nets")

    # Scan chains
    functional_flops = 0
    spare_flops = 0
    chained_flops = 0
    for name, (master, _) in layout["components"].items():
        if not master.startswith("SDF"):
            continue
        if name not in spare_names:
            functional_flops += 1
            continue
        spare_flops += 1
        chained = [f"{pin} on net {pin_net.get((name, pin))}" for pin in SCAN_PINS if pin_net.get((name, pin)) not in tie_nets]
        output = pin_net.get((name, "QN"))
        if output is not None and len(layout["nets"][output]) > 1:
            chained.append(f"QN drives net {output}")
        if chained:
            result.fail(f"{name} is on a scan chain: {', '.join(chained)}")
            chained_flops += 1
    result.note(f"scan chains: {functional_flops} functional scan flops, {spare_flops} spare flops, "
                f"{chained_flops} of them on a chain")

    # Reach of the clusters
    groups = collections.defaultdict(list)
    for name, (master, _) in layout["components"].items():
        if REGISTER.match(master) and name not in spare_names:
            groups[f"register {register_group(name)}"].append(centre_of(layout, masters, name))
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["rect"] is None:
            raise CheckError(f"port {name} has no placed shape")
        bus = re.sub(r"\[[0-9]+\]$", "", name)
        groups[f"port {bus}"].append(pin_centre(layout, pin))
    far = 0
    for group in sorted(groups):
        worst = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) for x, y in groups[group])
        if worst > args.distance:
            result.fail(f"{group}: {worst:.1f} um to the nearest cluster, over {args.distance} um")
            far += 1
        else:
            result.note(f"{group}: {worst:.1f} um to the nearest cluster")
    result.note(f"{len(groups) - far} of {len(groups)} register and port groups within {args.distance} um of a cluster")

    # Count, area and utilization
    after = utilization(layout, masters, sites)
    line = (f"{len(clusters)} clusters, {spare_count} spares, {tie_count} ties, {spare_area:.2f} um2; "
            f"utilization {after:.2f}%")
    if args.start:
        start = read_def(args.start)
        before = utilization(start, masters, sites)
        line += f", {before:.2f}% before"
    result.note(line)
    if args.max_utilization is not None and after > args.max_utilization:
        result.fail(f"utilization {after:.2f}% over {args.max_utilization}%")
    return result


def main():
    parser = argparse.ArgumentParser(description="Spare cell check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", help="DEF of the layout before the spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--distance", type=float, required=True, help="reach of a cluster in um")
    parser.add_argument("--max-utilization", type=float)
    parser.add_argument("--used", help="file of the spares that a fix has put into use, one a line")
    args = parser.parse_args()
    try:
        result = check(args)
    except (OSError, CheckError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"spare_check: FAIL: cannot check: {error}", flush=True)
        return 1
    print(f"spare_check: {result.failures} failed", flush=True)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
