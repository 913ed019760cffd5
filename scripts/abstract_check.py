#!/usr/bin/env python3
"""Abstract of a hard macro against its routed DEF."""

import argparse
import re
import sys

SUPPLY_LAYER = "M9"
OBSTRUCTION_LAYERS = {f"M{index}" for index in range(1, 10)} | {f"V{index}" for index in range(1, 9)}


def say(message):
    print(f"abstract_check: {message}", flush=True)


def edge(rect, width, height):
    gaps = {"west": rect[0], "east": width - rect[2], "south": rect[1], "north": height - rect[3]}
    return min(gaps, key=gaps.get)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and area and pins):
        raise ValueError(f"{path} has no units, die area or PINS section")
    units = int(units.group(1))
    left, bottom, right, top = (int(value) / units for value in area.groups())
    signals = {}
    for block in pins.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = set()
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) != "N":
                raise ValueError(f"pin {name} is not placed in orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in re.findall(r"\+ LAYER (\w+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                shapes.add((layer, round((x + x1) / units - left, 4), round((y + y1) / units - bottom, 4),
                            round((x + x2) / units - left, 4), round((y + y2) / units - bottom, 4)))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        signals[name] = shapes
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise ValueError(f"{path} has no SPECIALNETS section")
    supplies = set(re.findall(r"^\s*- (\S+) .*?\+ USE (?:POWER|GROUND)", special.group(1), re.M))
    return (left, bottom, right, top), signals, supplies


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["VIA"], ["POLYGON"]):
                shapes.add((f"{words[0]} {words[-2] if words[0] == 'VIA' else layer}", 0, 0, 0, 0))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return size, origin, pins, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not design:
            raise ValueError(f"{args.def_file} has no design name")
        design = design.group(1)
        die, signals, supplies = read_def(args.def_file)
        size, origin, pins, obstruction_layers = read_lef(args.lef, design)
        types = dict(re.findall(r"^LAYER (\S+)\s.*?^\s*TYPE (\w+) ;", open(args.tech_lef).read(), re.S | re.M))
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    failed = 0
    width, height = die[2] - die[0], die[3] - die[1]
    say(f"{design}: {len(signals)} signal pins and supplies {' '.join(sorted(supplies))} in the DEF, "
        f"{len(pins)} pins in the abstract")

    # Outline
    if not size or (float(size.group(1)), float(size.group(2))) != (round(width, 4), round(height, 4)):
        say(f"FAIL: SIZE {size.group(1) + ' BY ' + size.group(2) if size else 'missing'}, the die is {width:g} by {height:g} um")
        failed += 1
    if not origin or (float(origin.group(1)), float(origin.group(2))) != (-die[0], -die[1]):
        say(f"FAIL: ORIGIN {' '.join(origin.groups()) if origin else 'missing'}, the die starts at {die[0]:g} {die[1]:g} um")
        failed += 1

    # Signal pins on the DEF's edge, layer and rectangle, and none extra
    moved = 0
    for name, shapes in sorted(signals.items()):
        if name not in pins:
            say(f"FAIL: pin {name}: in the DEF, not in the abstract")
            failed += 1
            continue
        use, abstract = pins[name]
        if abstract != shapes:
            place = sorted(shapes)[0]
            other = sorted(abstract)[0] if abstract else ("none", 0, 0, 0, 0)
            say(f"FAIL: pin {name}: {other[0]} {other[1:]} on the {edge(other[1:], width, height)} edge in the abstract, "
                f"{place[0]} {place[1:]} on the {edge(place[1:], width, height)} edge in the DEF")
            failed += 1
            moved += 1
    for name, (use, shapes) in sorted(pins.items()):
        if name not in signals and name not in supplies:
            say(f"FAIL: pin {name}: in the abstract, not in the DEF")
            failed += 1
    say(f"{len(signals) - moved} signal pins on the DEF's edge, layer and rectangle")

    # Supply pins on the top straps only
    for name in sorted(supplies):
        if name not in pins:
            say(f"FAIL: supply pin {name} is missing")
            failed += 1
            continue
        use, shapes = pins[name]
        layers = sorted({shape[0] for shape in shapes})
        if use not in ("POWER", "GROUND"):
            say(f"FAIL: supply pin {name} has USE {use}")
            failed += 1
        for layer in layers:
            if layer != SUPPLY_LAYER:
                say(f"FAIL: supply pin {name} has a shape on {layer}")
                failed += 1
        if layers == [SUPPLY_LAYER]:
            say(f"supply pin {name}: {len(shapes)} shapes on {SUPPLY_LAYER}")

    # Obstructions on routing and cut layers alone
    for layer in sorted(obstruction_layers):
        if types.get(layer) not in ("ROUTING", "CUT") or layer not in OBSTRUCTION_LAYERS:
            say(f"FAIL: obstruction on {layer}, which is no routing or cut layer from M1 to M9")
            failed += 1
    say(f"obstructions on {' '.join(sorted(obstruction_layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0)))}")

    if failed:
        say(f"FAIL: {failed} differences between {args.lef} and {args.def_file}")
        return 1
    say(f"pass: {args.lef} matches {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
