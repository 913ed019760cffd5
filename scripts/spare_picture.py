#!/usr/bin/env python3
"""Picture of the spare cell clusters of one level."""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy

from spare_check import CheckError, SPARE, read_def, read_lefs

BACKGROUND = (24, 24, 32)
CORE = (52, 56, 68)
MACRO = (96, 104, 120)
REGISTER = (70, 150, 230)
SPARE_CELL = (250, 70, 60)
USED_CELL = (250, 220, 60)


def say(message):
    print(f"spare_picture: {message}", flush=True)


def write_png(path, image, source):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"tEXt", b"Software\x00scripts/spare_picture.py")
                     + chunk(b"tEXt", b"Source\x00" + source.encode())
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Spare cell picture")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--register", default=r"^(SDF|DFF)", help="pattern of the register cells")
    parser.add_argument("--used", help="file of the spares that a fix has put into use, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters, _ = read_lefs(args.lef)
        layout = read_def(args.def_file)
        used = set()
        if args.used:
            with open(args.used) as handle:
                used = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    except (CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    units = layout["units"]
    die = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
                break
    if die is None:
        say(f"FAIL: {args.def_file} has no die area")
        return 1

    # Scale the die to the picture
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x_low, y_low, x_high, y_high, colour):
        left = max(0, int((x_low - die[0]) * scale))
        right = min(args.width, max(left + 1, int((x_high - die[0]) * scale)))
        top = max(0, height - int((y_high - die[1]) * scale))
        bottom = min(height, max(top + 1, height - int((y_low - die[1]) * scale)))
        image[top:bottom, left:right] = colour

    # Draw the rows, the macros and the registers
    for _, x, y, count, step in layout["rows"]:
        box(x / units, y / units, (x + count * step) / units, y / units + 0.27, CORE)
    register = re.compile(args.register)
    registers = 0
    clusters = collections.defaultdict(list)
    for name, (master, place) in layout["components"].items():
        if place is None or master not in masters:
            continue
        width, tall = masters[master]["size"]
        x, y = place[0] / units, place[1] / units
        if place[2] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if masters[master]["block"]:
            box(x, y, x + width, y + tall, MACRO)
        elif SPARE.match(name):
            clusters[int(SPARE.match(name).group(1))].append(name)
        elif register.match(master):
            box(x, y, x + width, y + tall, REGISTER)
            registers += 1
    if not clusters:
        say(f"FAIL: no spare clusters in {args.def_file}")
        return 1

    # Draw each cluster's cells, a little enlarged so that they show, and the spares in use over them
    for in_use in (False, True):
        for members in clusters.values():
            for name in members:
                if (name in used) != in_use:
                    continue
                master, place = layout["components"][name]
                width, tall = masters[master]["size"]
                x, y = place[0] / units, place[1] / units
                box(x - 0.5, y - 0.5, x + width + 0.5, y + tall + 0.5, USED_CELL if in_use else SPARE_CELL)
    missing = sorted(used - {name for members in clusters.values() for name in members})
    if missing:
        say(f"FAIL: spares in use that the layout lacks: {', '.join(missing[:5])}")
        return 1

    write_png(args.out, image, args.def_file)
    say(f"{args.out}: {len(clusters)} clusters, {len(used)} spares in use, {registers} registers, "
        f"{args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
