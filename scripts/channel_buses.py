#!/usr/bin/env python3
# Routed wire length by bus in the top's channels

import argparse
import bisect
import collections
import pathlib
import re
import sys
import time

import numpy as np

# Buffers and inverters pass a bus on, so the nets on both sides count as one bus
REPEATER = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")
CUT_STEP = 0.1
WINDOW = 50.0


def fail(message):
    sys.exit(f"channel_buses: FAIL: {message}")


def say(message):
    print(f"channel_buses: {message}", flush=True)


def layer_order(name):
    return int(re.sub(r"\D", "", name) or 0)


def plain(name):
    return name.replace("\\", "")


def bus_name(name):
    """Strip the bit index and trailing digits: core0_data[17] gives core0_data, net1234 gives net."""
    name = re.sub(r"(\[\d+\])+$", "", plain(name))
    return re.sub(r"_?\d+_?$", "", name) or name


def read_lefs(paths):
    layers = {}
    macros = {}
    sites = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if not re.search(r"TYPE ROUTING", body):
                continue
            direction = re.search(r"DIRECTION (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
            layers[match.group(1)] = {"direction": direction.group(1) if direction else "HORIZONTAL",
                                      "width": float(width.group(1)) if width else 0.0,
                                      "spacing": float(spacing.group(1)) if spacing else 0.0}
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {"class": kind.group(1) if kind else "CORE",
                                      "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                                      "pins": pins}
    if not layers:
        fail("no LEF gives routing layers")
    return layers, macros, sites


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    """Split a DEF section into its statements, each from '-' to ';'."""
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        yield chunk.rsplit(";", 1)[0]


def read_def(path, macros, sites):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and die):
        fail(f"{path} has no units or die area, so it is no DEF that this script reads")
    scale = float(units.group(1))
    design = {"rows": [], "tracks": collections.defaultdict(set)}

    # Rows and tracks
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            fail(f"{path}: row site {site} is in no LEF")
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, sites[site]))
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)].update((int(start) + index * int(step)) / scale for index in range(int(count)))
    if not design["rows"]:
        fail(f"{path} has no rows")

    # Components
    components = {}
    placement = re.compile(r"^(\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
    for chunk in statements(section(text, "COMPONENTS", path)):
        match = placement.match(chunk)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in macros:
                fail(f"{path}: component {plain(name)} is a {master}, which no LEF defines")
            components[name] = (master, int(x) / scale, int(y) / scale, orient)

    # Ports
    ports = {}
    for chunk in statements(section(text, "PINS", path)):
        match = re.match(r"^(\S+).*?\+ DIRECTION (\w+)", chunk, re.S)
        if match:
            ports[match.group(1)] = match.group(2)

    # Signal nets with their connections and wires
    nets = {}
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for chunk in statements(section(text, "NETS", path)):
        head, _, routing = chunk.partition("+ ROUTED")
        name = head.split(None, 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", chunk)
        segments = []
        for path_text in re.split(r"\bNEW\b", routing) if routing else []:
            fields = path_text.split()
            if not fields:
                continue
            layer = fields[0]
            taper = "TAPER" in fields[1:3]
            points = []
            last = None
            for x, y in point.findall(path_text.split("RECT")[0]):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if (x0, y0) != (x1, y1):
                    segments.append((layer, x0 / scale, y0 / scale, x1 / scale, y1 / scale,
                                     bool(rule) and not taper))
        nets[name] = {"connections": connections, "segments": segments, "rule": rule.group(1) if rule else None}

    # Supply straps
    straps = []
    shape = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    special = re.search(r"^SPECIALNETS \d+ ;\s*\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in shape.finditer(special.group(1) if special else ""):
        layer, width, x0, y0, x1, y1 = match.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / scale / 2
        x0, y0, x1, y1 = (int(value) / scale for value in (x0, y0, x1, y1))
        if y0 == y1:
            straps.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            straps.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))

    rules = {}
    ndr = re.search(r"^NONDEFAULTRULES \d+ ;\s*\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    for chunk in statements(ndr.group(1) if ndr else ""):
        name = chunk.split(None, 1)[0]
        rules[name] = {layer: (int(width) / scale, int(spacing) / scale) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", chunk)}

    design.update(components=components, ports=ports, nets=nets, straps=straps, rules=rules)
    return design


def name_buses(design, macros):
    """Give every net the bus of its repeater tree, named by its driver or else by its load."""
    parent = {name: name for name in design["nets"]}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    pins_of = collections.defaultdict(dict)
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            if instance != "PIN":
                pins_of[instance][pin] = net
    for instance, pins in pins_of.items():
        master = design["components"][instance][0]
        if not REPEATER.match(master):
            continue
        inputs = [net for pin, net in pins.items() if macros[master]["pins"].get(pin) == "INPUT"]
        outputs = [net for pin, net in pins.items() if macros[master]["pins"].get(pin) == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            parent[root(outputs[0])] = root(inputs[0])

    drivers = {}
    loads = collections.defaultdict(collections.Counter)
    top_loads = collections.defaultdict(collections.Counter)
    for net, data in design["nets"].items():
        group = root(net)
        for instance, pin in data["connections"]:
            if instance == "PIN":
                if design["ports"].get(pin) == "INPUT":
                    drivers[group] = bus_name(pin)
                else:
                    loads[group][bus_name(pin)] += 1
                continue
            master = design["components"][instance][0]
            direction = macros[master]["pins"].get(pin)
            partition = macros[master]["class"] == "BLOCK"
            if direction == "OUTPUT" and not REPEATER.match(master):
                if partition:
                    drivers[group] = f"{plain(instance)}/{bus_name(pin)}"
                elif "." in instance and group not in drivers:
                    drivers[group] = f"{plain(instance).split('.')[0]} (top)"
            elif direction == "INPUT" and partition:
                loads[group][f"{plain(instance)}/{bus_name(pin)}"] += 1
            elif direction == "INPUT" and "." in instance and not REPEATER.match(master):
                top_loads[group][f"{plain(instance).split('.')[0]} (top)"] += 1

    buses = {}
    for net in design["nets"]:
        group = root(net)
        counted = loads[group] or top_loads[group]
        load = counted.most_common(1)[0][0] if counted else ""
        buses[net] = (drivers.get(group) or load or "top logic", load)
    return buses


def partitions_of(design, macros):
    boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if macros[master]["class"] == "BLOCK":
            width, height = macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((plain(name), x, y, x + width, y + height))
    if not boxes:
        fail("the DEF places no partitions")
    return sorted(boxes, key=lambda box: box[1])


def channels_of(design, boxes):
    """South channel, vertical channels and north strip as (name, box, long axis)."""
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[0] + row[2] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_top = max(row[1] + row[3] for row in design["rows"])
    bottom = min(box[2] for box in boxes)
    top = max(box[4] for box in boxes)
    found = [("south channel", (core_left, core_bottom, core_right, bottom), "x", True)]
    for left, right in zip(boxes, boxes[1:]):
        found.append((f"channel {left[0]}|{right[0]}", (left[3], bottom, right[1], top), "y", True))
    found.append(("north strip", (core_left, top, core_right, core_top), "x", False))
    return found


def occupancy(design, layers, layer, net, counted_rule):
    """Tracks that one wire takes: two for a rule wire whose width and spacing exceed one pitch."""
    rule = design["nets"][net]["rule"]
    if not (rule and counted_rule and layer in design["rules"].get(rule, {})):
        return 1
    width, spacing = design["rules"][rule][layer]
    pitch = layers[layer]["width"] + layers[layer]["spacing"]
    return max(1, int(np.ceil((width + spacing) / pitch - 1e-6)))


def open_tracks(design, layers, layer, box, axis, positions):
    """Tracks of one layer that run along an axis inside the box, less those under supply straps, at each position."""
    across = "Y" if axis == "x" else "X"
    low, high = (box[1], box[3]) if axis == "x" else (box[0], box[2])
    start, end = (box[0], box[2]) if axis == "x" else (box[1], box[3])
    tracks = sorted(value for value in design["tracks"].get((layer, across), ()) if low <= value < high)
    count = np.full(len(positions), len(tracks), dtype=float)
    reach = layers[layer]["width"] / 2 + layers[layer]["spacing"]
    blocked = collections.defaultdict(list)
    for strap_layer, x0, y0, x1, y1 in design["straps"]:
        if strap_layer != layer:
            continue
        near, far, first, last = (y0, y1, x0, x1) if axis == "x" else (x0, x1, y0, y1)
        if last <= start or first >= end:
            continue
        begin = bisect.bisect_left(tracks, near - reach)
        for track in tracks[begin:bisect.bisect_right(tracks, far + reach)]:
            if near - reach < track < far + reach:
                blocked[track].append((max(first, start), min(last, end)))
    for intervals in blocked.values():
        for first, last in merge(intervals):
            count[(positions >= first) & (positions < last)] -= 1
    return len(tracks), count


def merge(intervals):
    merged = []
    for first, last in sorted(intervals):
        if merged and first <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], last)
        else:
            merged.append([first, last])
    return merged


def clip(segment, box):
    """Length of a wire inside a box, and whether it runs along x."""
    layer, x0, y0, x1, y1, rule = segment
    if y0 == y1:
        if not box[1] <= y0 < box[3]:
            return 0.0, True
        return max(0.0, min(max(x0, x1), box[2]) - max(min(x0, x1), box[0])), True
    if not box[0] <= x0 < box[2]:
        return 0.0, False
    return max(0.0, min(max(y0, y1), box[3]) - max(min(y0, y1), box[1])), False


def free_room(design, macros, box, width):
    """Row length left free of logic cells per window along the box, and the buffer slots in it."""
    room = collections.defaultdict(lambda: [0.0, 0])
    rows = collections.defaultdict(list)
    for x, y, length, height in design["rows"]:
        if box[1] <= y and y + height <= box[3] + 1e-6:
            rows[y].append((x, x + length))
    taken = collections.defaultdict(list)
    for name, (master, x, y, orient) in design["components"].items():
        if y in rows and not FILL.match(master) and macros[master]["class"] != "BLOCK":
            taken[y].append((x, x + macros[master]["size"][0]))
    for y, spans in rows.items():
        cells = merge(taken[y])
        for row_left, row_right in spans:
            cursor = row_left
            inside = [[max(first, row_left), min(last, row_right)] for first, last in cells
                      if last > row_left and first < row_right]
            for first, last in inside + [[row_right, row_right]]:
                start = cursor
                while start < first:
                    window = int(start // WINDOW)
                    stop = min(first, (window + 1) * WINDOW)
                    room[window][0] += stop - start
                    room[window][1] += int((stop - start) // width)
                    start = stop
                cursor = max(cursor, last)
    return len(rows), room


def collect(design, layers, buses, box, axis):
    """Track length per layer and bus inside the box, and the wires that run along its axis."""
    usage = collections.defaultdict(float)
    by_bus = collections.defaultdict(lambda: collections.defaultdict(float))
    destination = {}
    along = collections.defaultdict(list)
    for net, data in design["nets"].items():
        for segment in data["segments"]:
            inside, along_x = clip(segment, box)
            if inside <= 0:
                continue
            layer = segment[0]
            tracks = occupancy(design, layers, layer, net, segment[5])
            bus, load = buses[net]
            usage[layer] += inside * tracks
            by_bus[bus][layer] += inside * tracks
            destination.setdefault(bus, load)
            if along_x == (axis == "x"):
                across = segment[2] if axis == "x" else segment[1]
                first, last = sorted((segment[1], segment[3]) if axis == "x" else (segment[2], segment[4]))
                along[(layer, net, across)].append((first, last, tracks))
    return usage, by_bus, destination, along


def steps(box, axis):
    return np.arange((box[0] if axis == "x" else box[1]) + CUT_STEP / 2, box[2] if axis == "x" else box[3], CUT_STEP)


def capacity_of(design, layers, box, axis, usage, along):
    """Open track length per layer, and for the layers along the axis the open and free tracks at each cut."""
    capacity = {}
    free = {}
    positions = steps(box, axis)
    for layer in sorted(usage, key=layer_order):
        preferred = "x" if layers.get(layer, {}).get("direction", "HORIZONTAL") == "HORIZONTAL" else "y"
        if preferred != axis:
            total, open_count = open_tracks(design, layers, layer, box, preferred, steps(box, preferred))
            capacity[layer] = open_count.sum() * CUT_STEP
            continue
        total, open_count = open_tracks(design, layers, layer, box, axis, positions)
        capacity[layer] = open_count.sum() * CUT_STEP
        used = np.zeros(len(positions))
        for (wire_layer, net, across), intervals in along.items():
            if wire_layer == layer:
                tracks = max(item[2] for item in intervals)
                for first, last in merge([(first, last) for first, last, _ in intervals]):
                    used[(positions >= first) & (positions < last)] += tracks
        free[layer] = (total, open_count, open_count - used)
    return positions, capacity, free


def report(name, axis, args, buses, usage, by_bus, destination, along, positions, capacity, free):
    say(f"{name}: layer  tracks  open  used track length  share  free at the cut: least (where)  median")
    for layer in sorted(capacity, key=layer_order):
        share = usage[layer] / capacity[layer] if capacity[layer] else float("inf")
        line = f"{name}: {layer:5s}"
        if layer in free:
            total, open_count, left = free[layer]
            worst = int(np.argmin(left))
            line += (f" {total:6d} {np.median(open_count):5.0f} {usage[layer]:10.0f} um {share:7.1%}"
                     f"  {left[worst]:5.0f} ({positions[worst]:.1f} um)  {np.median(left):5.0f}")
        else:
            line += f"      -     - {usage[layer]:10.0f} um {share:7.1%}  crossing"
        say(line)
    if axis == "x":
        windows = (positions // WINDOW).astype(int)
        for layer in sorted(free, key=layer_order):
            left = free[layer][2]
            say(f"{name}: {layer} least free tracks by {WINDOW:.0f} um window: " + "  ".join(
                f"{index * WINDOW:.0f}: {left[windows == index].min():.0f}" for index in sorted(set(windows))))

    # Buses at the cut with the fewest free tracks over all layers along the channel
    if free:
        tightest = int(np.argmin(sum(left for _, _, left in free.values())))
        where = positions[tightest]
        at_cut = collections.defaultdict(collections.Counter)
        for (layer, net, across), intervals in along.items():
            if layer in free and any(first <= where < last for first, last, _ in intervals):
                at_cut[buses[net][0]][layer] += max(item[2] for item in intervals)
        say(f"{name}: tightest cut at {where:.1f} um, free tracks " + "  ".join(
            f"{layer} {free[layer][2][tightest]:.0f} of {free[layer][1][tightest]:.0f}"
            for layer in sorted(free, key=layer_order)))
        for bus in sorted(at_cut, key=lambda item: -sum(at_cut[item].values()))[:args.top]:
            say(f"{name}:   at the cut {bus}: {sum(at_cut[bus].values())} tracks (" + "  ".join(
                f"{layer} {at_cut[bus][layer]}" for layer in sorted(at_cut[bus], key=layer_order)) + ")")

    # Buses by track length in the whole channel
    ranked = sorted(by_bus, key=lambda bus: -sum(by_bus[bus].values()))
    total_length = sum(usage.values())
    say(f"{name}: {len(ranked)} buses, {total_length:.0f} um of track; the {min(args.top, len(ranked))} longest:")
    for bus in ranked[:args.top]:
        lengths = by_bus[bus]
        shares = "  ".join(f"{layer} {lengths[layer] / capacity[layer]:5.1%}" for layer in
                           sorted(lengths, key=layer_order) if capacity.get(layer))
        target = f" to {destination[bus]}" if destination.get(bus) and destination[bus] != bus else ""
        say(f"{name}:   {bus}{target}: {sum(lengths.values()):.0f} um ({sum(lengths.values()) / total_length:.1%})"
            f"  {shares}")


def main():
    parser = argparse.ArgumentParser(description="Routed wire length by bus in the top's channels")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--top", type=int, default=10, help="buses listed for each channel")
    parser.add_argument("--buffer", default="BUFx16f_ASAP7_75t_R", help="buffer whose slots the room report counts")
    args = parser.parse_args()

    started = time.monotonic()
    layers, macros, sites = read_lefs(args.lef)
    if args.buffer not in macros:
        fail(f"no LEF defines the buffer {args.buffer}")
    say(f"read {len(args.lef)} LEFs, {len(macros)} macros")
    design = read_def(args.def_path, macros, sites)
    wired = sum(1 for data in design["nets"].values() if data["segments"])
    say(f"read {args.def_path}: {len(design['components'])} components, {len(design['nets'])} nets, "
        f"{wired} of them routed, {len(design['straps'])} supply shapes, in {time.monotonic() - started:.1f} s")
    if not wired:
        fail(f"{args.def_path} has no routed nets")
    buses = name_buses(design, macros)
    partitions = partitions_of(design, macros)
    say("partitions " + ", ".join(f"{name} x {box[0]:.2f} to {box[2]:.2f}" for name, *box in partitions))

    failures = 0
    for name, box, axis, required in channels_of(design, partitions):
        say(f"{name}: x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um")
        usage, by_bus, destination, along = collect(design, layers, buses, box, axis)
        if not usage:
            say(f"{name}: {'FAIL: ' if required else ''}no wires")
            failures += required
            continue
        positions, capacity, free = capacity_of(design, layers, box, axis, usage, along)
        report(name, axis, args, buses, usage, by_bus, destination, along, positions, capacity, free)
        if axis == "x":
            width = macros[args.buffer]["size"][0]
            rows, room = free_room(design, macros, box, width)
            say(f"{name}: room in {rows} rows, with fill and decaps counted as free, by {WINDOW:.0f} um window "
                f"(free row length/{args.buffer} slots):")
            say(f"{name}:   " + "  ".join(f"{index * WINDOW:.0f}: {length:.0f} um/{slots}"
                                          for index, (length, slots) in sorted(room.items())))

    if failures:
        fail(f"{failures} channels have no wires in {args.def_path}")
    say(f"done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
