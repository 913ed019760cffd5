#!/usr/bin/env python3
"""Abstract of the strip from its routed DEF."""

import argparse
import re
import sys

SUPPLY_LAYER = "M9"
STRAP_LAYER = "M8"
STRAP_CUT = "V8"
# Layers under the straps that the strip fills from edge to edge
FULL_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]


def say(message):
    print(f"strip_lef: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def layer_types(path):
    types = {}
    for name, kind in re.findall(r"^LAYER (\S+)\s.*?^\s*TYPE (\w+) ;", open(path).read(), re.S | re.M):
        types.setdefault(name, kind)
    return types


def via_cuts(vias, name, layer):
    """Cut array of a generated via, centred on its origin."""
    if name not in vias:
        fail(f"via {name} is not defined in the DEF")
    rule = vias[name]
    if f"LAYERS {STRAP_LAYER} {layer} {SUPPLY_LAYER}" not in re.sub(r"\s+", " ", rule):
        return None
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", rule)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", rule)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", rule)
    if not (cut and spacing and rowcol) or "+ OFFSET" in rule or "+ ORIGIN" in rule:
        fail(f"via {name} is no plain cut array")
    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
    width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
    height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
    return (-width // 2, -height // 2, width - width // 2, height - height // 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and area):
        fail(f"{args.def_file} has no design name, units or rectangular die area")
    design, units = design.group(1), int(units.group(1))
    left, bottom, right, top = (int(value) for value in area.groups())
    say(f"{design}: die {microns(right - left, units)} x {microns(top - bottom, units)} um")
    types = layer_types(args.tech_lef)
    for layer in FULL_LAYERS + [STRAP_LAYER, STRAP_CUT, SUPPLY_LAYER]:
        if types.get(layer) not in ("ROUTING", "CUT"):
            fail(f"{layer} is no routing or cut layer of {args.tech_lef}")

    # Signal pins as the DEF places them
    pins = []
    for block in section(text, "PINS", args.def_file).split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not (place and layers) or place.group(3) != "N":
                fail(f"cannot read pin {name}: only placed pins in orientation N are read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(value) for value in corners)
                shapes.append((layer, x + x1 - left, y + y1 - bottom, x + x2 - left, y + y2 - bottom))
        pins.append((name, direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", sorted(shapes)))
    say(f"{len(pins)} signal pins")

    # Supply straps, their M8 straps and the cuts between them, from the special wiring
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    vias = {match.group(1): match.group(2) for match in
            re.finditer(r"^\s*- (\S+)(.*?);\s*$", via_section.group(1) if via_section else "", re.M | re.S)}
    supplies = {}
    straps = []
    cuts = []
    for block in section(text, "SPECIALNETS", args.def_file).split("\n    - ")[1:]:
        net = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            fail(f"special net {net} is no supply")
        supplies.setdefault(net, (use.group(1), []))
        for wire in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            head = re.match(r"\s*(\w+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*)(.*)$", wire, re.S)
            if not head:
                fail(f"cannot read a wire of {net}: {' '.join(wire.split()[:8])}")
            layer, width, rest = head.group(1), int(head.group(2)), head.group(4)
            point = None
            for match in re.finditer(r"\( (\S+) (\S+)(?: -?\d+)? \)|(\S+)", rest):
                if match.group(3):
                    if match.group(3) in (";", "+") or point is None:
                        break
                    box = via_cuts(vias, match.group(3), STRAP_CUT) if layer == STRAP_LAYER else None
                    if box:
                        cuts.append((point[0] + box[0] - left, point[1] + box[1] - bottom,
                                     point[0] + box[2] - left, point[1] + box[3] - bottom))
                    continue
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                if point is not None and layer in (STRAP_LAYER, SUPPLY_LAYER):
                    # Special wires end flush with their points, so only the width widens them
                    half = width // 2
                    if x == point[0]:
                        rect = (x - half, min(y, point[1]), x + half, max(y, point[1]))
                    elif y == point[1]:
                        rect = (min(x, point[0]), y - half, max(x, point[0]), y + half)
                    else:
                        fail(f"a diagonal wire of {net} on {layer}")
                    rect = (rect[0] - left, rect[1] - bottom, rect[2] - left, rect[3] - bottom)
                    (supplies[net][1] if layer == SUPPLY_LAYER else straps).append(rect)
                point = (x, y)
    for net, (use, shapes) in sorted(supplies.items()):
        if not shapes:
            fail(f"supply {net} has no strap on {SUPPLY_LAYER}")
        say(f"{net}: {len(shapes)} straps on {SUPPLY_LAYER}")
    say(f"{len(straps)} straps on {STRAP_LAYER} and {len(cuts)} cut arrays on {STRAP_CUT} as obstructions")

    # The top's signal routing must stay under the straps, or its wires would be missing here
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets and re.search(rf"(?:ROUTED|NEW) ({STRAP_LAYER}|{SUPPLY_LAYER}) ", nets.group(1)):
        fail(f"a signal net is routed on {STRAP_LAYER} or {SUPPLY_LAYER}")

    def rect_line(rect):
        return "        RECT " + " ".join(microns(value, units) for value in rect) + " ;"

    lines = [f"# Generated by scripts/strip_lef.py from the routed DEF of {design}",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;",
             f"  ORIGIN {microns(-left, units)} {microns(-bottom, units)} ;",
             f"  SIZE {microns(right - left, units)} BY {microns(top - bottom, units)} ;"]
    for net, (use, shapes) in sorted(supplies.items()):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [rect_line(rect) for rect in sorted(shapes)]
        lines += ["    END", f"  END {net}"]
    for name, direction, use, shapes in sorted(pins):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, *rect in shapes:
            lines += [f"      LAYER {layer} ;", rect_line(rect)]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS"]
    for layer in FULL_LAYERS:
        lines += [f"    LAYER {layer} ;", rect_line((0, 0, right - left, top - bottom))]
    lines += [f"    LAYER {STRAP_LAYER} ;"] + [rect_line(rect) for rect in sorted(straps)]
    lines += [f"    LAYER {STRAP_CUT} ;"] + [rect_line(rect) for rect in sorted(cuts)]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
