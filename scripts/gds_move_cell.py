#!/usr/bin/env python3
# Copy of a GDS with one cell moved

import argparse
import sys

import klayout.db as db

INSTANCE_NAME_PROPERTY = 1


def log(message):
    print(f"gds_move_cell: {message}", flush=True)


def instance_name(instance):
    return str(instance.property(INSTANCE_NAME_PROPERTY)) if instance.prop_id else None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one standard-cell instance moved.")
    parser.add_argument("source", help="GDS to read")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--instance", help="instance name, as the DEF reader stored it (default: the first named leaf instance)")
    parser.add_argument("--dx", type=float, default=0.054, help="move in x, um (default one placement site)")
    parser.add_argument("--dy", type=float, default=0.0, help="move in y, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # Find the instance in the top cell
    chosen = None
    for instance in top.each_inst():
        name = instance_name(instance)
        if name is None or instance.cell.child_cells() > 0:
            continue
        if args.instance is None or name == args.instance:
            chosen = instance
            break
    if chosen is None:
        log(f"FAIL: no instance {args.instance or 'with a name'} in the top cell {top.name}")
        return 1

    # Move it and write the copy
    before = chosen.dtrans
    chosen.transform(db.DTrans(args.dx, args.dy))
    log(f"{instance_name(chosen)} ({chosen.cell.name}) moved from {before} to {chosen.dtrans}")
    layout.write(args.target)
    log(f"wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
