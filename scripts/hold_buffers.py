#!/usr/bin/env python3
"""Hold buffers of a routed top by the kind of path that they sit on."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def say(message):
    print(f"hold_buffers: {message}", flush=True)


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    body = match.group(1)
    inputs = set()
    outputs = set()
    for kind, ranges, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if ranges:
                high, low = (int(value) for value in ranges[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                for index, bit in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{index}]"] = bit.strip()
            else:
                connections[pin] = net
        cells[name] = (master, connections)
    return inputs, outputs, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="huia_acc")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    try:
        inputs, outputs, cells = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    if not cells:
        say(f"FAIL: {args.top} has no cells")
        return 1

    # Index each net's buffer loads and its driver
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        if master.startswith("BUF"):
            loads[pins.get("A")].append(name)
            driver[pins.get("Y")] = name
    partitions = set(args.partition)
    driven = set(inputs)
    for name, (master, pins) in cells.items():
        if master not in partitions:
            driven.update(net for pin, net in pins.items() if pin in OUTPUT_PINS)
    partition_inputs = set()
    for name, (master, pins) in cells.items():
        if master in partitions:
            partition_inputs.update(pins.values())
    partition_outputs = partition_inputs - driven
    if partitions and not partition_inputs:
        say(f"FAIL: no instance of {', '.join(sorted(partitions))}")
        return 1

    # Walk each buffer chain from its first net to the last
    counts = defaultdict(int)
    seen = set()
    for name, (master, pins) in cells.items():
        if not master.startswith("BUF") or name in seen:
            continue
        start = pins.get("A")
        while start in driver:
            start = cells[driver[start]][1].get("A")
        chain = []
        frontier = [start]
        ends = []
        while frontier:
            net = frontier.pop()
            buffers = loads.get(net, [])
            if not buffers:
                ends.append(net)
            for buffer in buffers:
                chain.append(buffer)
                frontier.append(cells[buffer][1].get("Y"))
        seen.update(chain)
        holds = sum(1 for buffer in chain if buffer.startswith(args.prefix))
        if holds == 0:
            continue
        if start in inputs:
            kind = "input port to partition" if any(end in partition_inputs for end in ends) else "input port to top"
        elif any(end in outputs for end in ends):
            kind = "partition to output port" if start in partition_outputs else "top to output port"
        elif start in partition_outputs and any(end in partition_inputs for end in ends):
            kind = "partition to partition"
        else:
            kind = "inside the top"
        counts[kind] += holds

    total = sum(counts.values())
    for kind in ("input port to partition", "input port to top", "partition to output port", "top to output port",
                 "partition to partition", "inside the top"):
        say(f"{kind:26s} {counts[kind]:6d}")
    say(f"{'total':26s} {total:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
