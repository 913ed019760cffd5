#!/usr/bin/env python3
# Pin order of a layout
import argparse
import re
import sys


# Pin order of every core port, west to east, as the cores have it
CORE_ORDER = ["valid", "ready", "done", "dest", "addr", "data"]


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (units and area):
        sys.exit(f"pin_order: FAIL: {path} has no units or die area")
    units = int(units.group(1))
    die = [int(value) for value in area.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_order: FAIL: {path} has no PINS section")
    pins = []
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not (use and layer and place):
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            sys.exit(f"pin_order: FAIL: cannot read pin {name}")
        if use.group(1) != "SIGNAL" and use.group(1) != "CLOCK":
            continue
        x, y = int(place.group(1)), int(place.group(2))
        edges = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
        edge = min(edges, key=edges.get)
        pins.append((edge, x / units, y / units, layer.group(1), name))
    return pins


def main():
    parser = argparse.ArgumentParser(description="signal pins of a DEF with edge, layer and position")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    # Order the pins along each edge, west to east and south to north
    pins = read_pins(args.def_file)
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1] if pin[0] in ("north", "south") else pin[2], pin[4]))
    with open(args.csv_file, "w") as handle:
        handle.write("edge,index,name,layer,x_um,y_um\n")
        index = {}
        for edge, x, y, layer, name in pins:
            index[edge] = index.get(edge, -1) + 1
            handle.write(f"{edge},{index[edge]},{name},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_order: {len(pins)} signal pins written to {args.csv_file}")

    # Check the edges and the cores' pin order against the DEF
    failed = 0
    for edge, x, y, layer, name in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = "north" if base.startswith("core") else "south" if base.startswith("spad") else "west"
        if edge != wanted:
            print(f"pin_order: FAIL: {name} is on the {edge} edge, not the {wanted} edge")
            failed += 1
    cores = sorted({re.match(r"core(\d+)_", pin[4]).group(1) for pin in pins if re.match(r"core\d+_", pin[4])})
    for core in cores:
        placed = [pin for pin in pins if pin[4].startswith(f"core{core}_")]
        expected = sorted(placed, key=lambda pin: (CORE_ORDER.index(re.sub(r"\[\d+\]$", "", pin[4])[len(f"core{core}_"):]),
                                                   int(re.search(r"\[(\d+)\]$", pin[4]).group(1)) if "[" in pin[4] else 0))
        if [pin[4] for pin in sorted(placed, key=lambda pin: pin[1])] != [pin[4] for pin in expected]:
            print(f"pin_order: FAIL: core {core}'s pins are not west to east in the order {' '.join(CORE_ORDER)}")
            failed += 1
        else:
            print(f"pin_order: core {core}: {len(placed)} pins west to east in the cores' order, "
                  f"{min(pin[1] for pin in placed):.3f} to {max(pin[1] for pin in placed):.3f} um")
    if not cores:
        print("pin_order: FAIL: no core port in the DEF")
        failed += 1
    print(f"pin_order: {'FAIL' if failed else 'PASS'}: {failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
