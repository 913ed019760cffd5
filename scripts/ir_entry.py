#!/usr/bin/env python3
"""Where each partition's current enters the top grid in the sign-off's drop files."""

import argparse
import csv
import json
import re
import sys


def say(message):
    print(f"ir_entry: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--rail", action="append", default=[], help="VDD, VSS")
    parser.add_argument("--partition", action="append", default=[], help="instance:x_min:x_max:y_min:y_max in um")
    parser.add_argument("--floorplan", help="floorplan.json, whose macros become partitions")
    parser.add_argument("--lef", action="append", default=[], help="the partitions' LEFs, for their sizes")
    parser.add_argument("--radius", type=float, default=20.0, help="um from the partition's node in x")
    parser.add_argument("--lines", type=int, default=3, help="via lines to print for each partition")
    args = parser.parse_args()
    if args.floorplan:
        sizes = {}
        for path in args.lef:
            text = open(path).read()
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
                sizes[name] = (float(width), float(height))
        for macro in json.load(open(args.floorplan))["macros"]:
            if macro["master"] not in sizes:
                say(f"FAIL: no LEF size for {macro['master']}")
                return 1
            width, height = sizes[macro["master"]]
            args.partition.append(f"{macro['instance']}:{macro['x']}:{macro['x'] + width}:{macro['y']}:{macro['y'] + height}")
    if not args.rail or not args.partition:
        say("FAIL: name at least one rail and one partition")
        return 1

    for rail in args.rail:
        # Find each partition's node in the voltage file
        nodes = {}
        try:
            with open(f"{args.ir}/{rail}.voltage.csv") as handle:
                for row in csv.reader(handle):
                    for entry in args.partition:
                        name = entry.split(":")[0]
                        if row and row[0] == name and row[1] == rail:
                            nodes[name] = (row, float(row[3]), float(row[4]))
                            say(f"{rail} voltage line: {','.join(row)}")
        except OSError as error:
            say(f"FAIL: {error}")
            return 1
        missing = [entry.split(":")[0] for entry in args.partition if entry.split(":")[0] not in nodes]
        if missing:
            say(f"FAIL: {rail}: no voltage line for {', '.join(missing)}")
            return 1

        # Sum the current through the M6-M7 vias over each partition, and near its node
        vias = {entry.split(":")[0]: [] for entry in args.partition}
        with open(f"{args.ir}/{rail}.current.csv") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if {row[0], row[3]} != {"M6", "M7"}:
                    continue
                x = float(row[1])
                y = float(row[2])
                for entry in args.partition:
                    name, x_min, x_max, y_min, y_max = entry.split(":")
                    if float(x_min) < x < float(x_max) and float(y_min) < y < float(y_max):
                        vias[name].append((abs(float(row[6])), x, row))
        for entry in args.partition:
            name = entry.split(":")[0]
            if not vias[name]:
                say(f"FAIL: {rail}: no M6-M7 via over {name}")
                return 1
            node_x = nodes[name][1]
            total = sum(current for current, x, row in vias[name])
            near = sum(current for current, x, row in vias[name] if abs(x - node_x) < args.radius)
            say(f"{rail} {name}: node at x {node_x:.3f} um, {len(vias[name])} M6-M7 vias carry {total * 1e3:.1f} mA, "
                f"{near * 1e3:.1f} mA ({100 * near / total:.0f}%) within {args.radius:.0f} um of the node in x")
            for current, x, row in sorted(vias[name], reverse=True)[:args.lines]:
                say(f"{rail} current line: {','.join(row)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
