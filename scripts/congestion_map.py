#!/usr/bin/env python3
# Routing congestion map of the top

import argparse
import csv
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MARGIN = 24
WINDOW = 50.0
TEXT_HEIGHT = 18
BACKGROUND = (16, 16, 24)
BLOCKED = (70, 70, 78)
OUTLINE = (255, 255, 255)
TEXT = (235, 235, 235)

# Colour stops of the map, usage over capacity
STOPS = [(0.0, (20, 30, 110)), (0.5, (0, 150, 200)), (0.7, (40, 190, 60)), (0.85, (240, 220, 0)),
         (1.0, (240, 60, 0))]
OVER = (255, 0, 255)


def fail(message):
    sys.exit(f"congestion_map: FAIL: {message}")


def read_grid(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} holds no gcells")
    missing = [f"{layer}_{kind}" for layer in HORIZONTAL + VERTICAL for kind in ("capacity", "usage")
               if f"{layer}_{kind}" not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    xs = sorted({float(row["x_low"]) for row in rows})
    ys = sorted({float(row["y_low"]) for row in rows})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: j for j, y in enumerate(ys)}
    shape = (len(ys), len(xs))
    grid = {"x_low": np.array(xs), "y_low": np.array(ys),
            "x_high": max(float(row["x_high"]) for row in rows), "y_high": max(float(row["y_high"]) for row in rows)}
    for layer in HORIZONTAL + VERTICAL:
        for kind in ("capacity", "usage"):
            grid[f"{layer}_{kind}"] = np.zeros(shape)
    for row in rows:
        j, i = y_index[float(row["y_low"])], x_index[float(row["x_low"])]
        for layer in HORIZONTAL + VERTICAL:
            for kind in ("capacity", "usage"):
                grid[f"{layer}_{kind}"][j, i] = float(row[f"{layer}_{kind}"])
    return grid


def read_partitions(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} holds no partitions")
    return [(row["name"], *(float(row[key]) for key in ("x_low", "y_low", "x_high", "y_high"))) for row in rows]


def ratio(grid, layers):
    """Usage over capacity of the fullest layer in each gcell, which is what the router's report lists."""
    worst = np.zeros_like(grid[f"{layers[0]}_usage"])
    for layer in layers:
        capacity, usage = grid[f"{layer}_capacity"], grid[f"{layer}_usage"]
        worst = np.maximum(worst, np.divide(usage, capacity, out=np.zeros_like(usage), where=capacity > 0))
    return worst


def regions(partitions):
    """Name the top's regions from the partitions' outlines: (name, x_low, y_low, x_high, y_high)."""
    boxes = sorted(partitions, key=lambda box: box[1])
    bottom = min(box[2] for box in boxes)
    top = max(box[4] for box in boxes)
    found = [("south channel", -1e9, -1e9, 1e9, bottom), ("north strip", -1e9, top, 1e9, 1e9),
             ("west region", -1e9, bottom, boxes[0][1], top), ("east strip", boxes[-1][3], bottom, 1e9, top)]
    for left, right in zip(boxes, boxes[1:]):
        found.append((f"channel {left[0]}|{right[0]}", left[3], bottom, right[1], top))
    for box in boxes:
        found.append((f"over {box[0]}", *box[1:]))
    return found


def region_of(regions_found, x_low, y_low, x_high, y_high):
    for name, left, bottom, right, top in regions_found:
        if x_low >= left - 1e-6 and x_high <= right + 1e-6 and y_low >= bottom - 1e-6 and y_high <= top + 1e-6:
            return name
    return "across an edge"


def colour(values):
    """Map usage ratios to RGB, with the stops above and magenta over capacity."""
    positions = [stop[0] for stop in STOPS]
    rgb = np.zeros(values.shape + (3,))
    clipped = np.clip(values, 0.0, 1.0)
    for channel in range(3):
        rgb[..., channel] = np.interp(clipped, positions, [stop[1][channel] for stop in STOPS])
    rgb[values > 1.0] = OVER
    return rgb.astype(np.uint8)


def text_mask(text, height):
    """Rasterize a label with KLayout's stroke font, height in pixels."""
    shapes = kdb.TextGenerator.default_generator().text(text, 0.01, height / 8.0)
    box = shapes.bbox()
    columns, rows = box.right // 10 + 2, box.top // 10 + 2
    cover = np.array(shapes.rasterize(kdb.Point(0, 0), kdb.Vector(10, 10), columns, rows))
    return cover[::-1] > 45


def stamp(image, text, x, y, height=TEXT_HEIGHT, fill=TEXT):
    mask = text_mask(text, height)
    rows = min(mask.shape[0], image.shape[0] - y)
    columns = min(mask.shape[1], image.shape[1] - x)
    if rows > 0 and columns > 0:
        image[y:y + rows, x:x + columns][mask[:rows, :columns]] = fill


def draw_band(image, top, grid, values, partitions, scale, title):
    """Draw one map of the strip with its top edge at pixel row top."""
    height = int(round(grid["y_high"] * scale))
    pixel_x = (np.arange(int(round(grid["x_high"] * scale))) + 0.5) / scale
    pixel_y = grid["y_high"] - (np.arange(height) + 0.5) / scale
    columns = np.clip(np.searchsorted(grid["x_low"], pixel_x, side="right") - 1, 0, len(grid["x_low"]) - 1)
    rows = np.clip(np.searchsorted(grid["y_low"], pixel_y, side="right") - 1, 0, len(grid["y_low"]) - 1)
    band = colour(values[np.ix_(rows, columns)])

    # Grey out the partitions, whose blocked tracks the router counts as used
    for name, x_low, y_low, x_high, y_high in partitions:
        left, right = int(round(x_low * scale)), int(round(x_high * scale))
        upper, lower = int(round((grid["y_high"] - y_high) * scale)), int(round((grid["y_high"] - y_low) * scale))
        band[upper:lower, left:right] = BLOCKED
        for offset in range(3):
            band[upper:lower, [left + offset, right - 1 - offset]] = OUTLINE
            band[[upper + offset, lower - 1 - offset], left:right] = OUTLINE
        stamp(band, name.upper(), (left + right) // 2 - 50, (upper + lower) // 2 - TEXT_HEIGHT // 2)
    image[top:top + height, MARGIN:MARGIN + band.shape[1]] = band

    # Frame, title and an x scale every 50 um
    image[top - 1, MARGIN - 1:MARGIN + band.shape[1] + 1] = OUTLINE
    image[top + height, MARGIN - 1:MARGIN + band.shape[1] + 1] = OUTLINE
    image[top - 1:top + height + 1, [MARGIN - 1, MARGIN + band.shape[1]]] = OUTLINE
    stamp(image, title, MARGIN, top - TEXT_HEIGHT - 10)
    for micron in range(0, int(grid["x_high"]) + 1, 50):
        x = MARGIN + int(round(micron * scale))
        image[top + height + 1:top + height + 8, x] = OUTLINE
        stamp(image, str(micron), x + 2, top + height + 10, height=12)
    return top + height


def draw_legend(image, top):
    stamp(image, "USAGE OVER CAPACITY", MARGIN, top)
    left = MARGIN + 300
    width = 500
    ramp = colour(np.tile(np.linspace(0.0, 1.0, width), (16, 1)))
    image[top:top + 16, left:left + width] = ramp
    image[top:top + 16, left + width + 40:left + width + 80] = OVER
    for fraction in (0.0, 0.5, 0.7, 0.85, 1.0):
        x = left + int(fraction * (width - 1))
        stamp(image, f"{int(fraction * 100)}%", x - 8, top + 22, height=12)
    stamp(image, "OVER 100%", left + width + 40, top + 22, height=12)
    image[top:top + 16, left + width + 160:left + width + 200] = BLOCKED
    stamp(image, "PARTITION", left + width + 210, top, height=16)


def write_png(path, image, source):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"tEXt", b"Software\x00scripts/congestion_map.py")
                     + chunk(b"tEXt", b"Source\x00" + source.encode())
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def report_counts(path, regions_found):
    """Count the gcells that the router's report lists as over capacity, by region."""
    counts = {}
    bbox = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
    with open(path) as handle:
        for line in handle:
            match = bbox.search(line)
            if match:
                name = region_of(regions_found, *(float(value) for value in match.groups()))
                counts[name] = counts.get(name, 0) + 1
    return counts


def count_over(grid, horizontal, vertical, regions_found):
    """Gcells of the map over capacity in either direction, by region."""
    over = {}
    for j in range(horizontal.shape[0]):
        y_low = grid["y_low"][j]
        y_high = grid["y_low"][j + 1] if j + 1 < horizontal.shape[0] else grid["y_high"]
        for i in np.nonzero((horizontal[j] > 1.0) | (vertical[j] > 1.0))[0]:
            x_high = grid["x_low"][i + 1] if i + 1 < horizontal.shape[1] else grid["x_high"]
            name = region_of(regions_found, grid["x_low"][i], y_low, x_high, y_high)
            over[name] = over.get(name, 0) + 1
    return over


def print_free_tracks(grid, partitions):
    """Free horizontal tracks that the router sees across the strips below and above the partitions."""
    bottom = min(box[2] for box in partitions)
    top = max(box[4] for box in partitions)
    y_high = np.append(grid["y_low"][1:], grid["y_high"])
    windows = (grid["x_low"] // WINDOW).astype(int)
    for name, rows in (("south channel", y_high <= bottom + 1e-6), ("north strip", grid["y_low"] >= top - 1e-6)):
        for layer in HORIZONTAL:
            free = (grid[f"{layer}_capacity"] - grid[f"{layer}_usage"])[rows].sum(axis=0)
            worst = int(np.argmin(free))
            by_window = "  ".join(f"{index * WINDOW:.0f}: {free[windows == index].min():.0f}"
                                  for index in sorted(set(windows)))
            print(f"congestion_map: {name}: {layer} free tracks after the router's reserve: least {free[worst]:.0f} "
                  f"(x {grid['x_low'][worst]:.1f} um), median {np.median(free):.0f}, "
                  f"capacity {np.median(grid[f'{layer}_capacity'][rows].sum(axis=0)):.0f}; "
                  f"least by {WINDOW:.0f} um window {by_window}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Routing congestion map of the top")
    parser.add_argument("--grid", required=True, help="gcell table of congestion_image.tcl")
    parser.add_argument("--partitions", required=True, help="partition outlines of congestion_image.tcl")
    parser.add_argument("--report", help="router's congestion report, counted by region")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--pixels", type=int, default=4000, help="width of one map in pixels")
    args = parser.parse_args()

    grid = read_grid(args.grid)
    partitions = read_partitions(args.partitions)
    print(f"congestion_map: read {grid['M2_capacity'].size} gcells and {len(partitions)} partitions", flush=True)

    # Gcells over capacity by region, in the map and in the router's report
    horizontal = ratio(grid, HORIZONTAL)
    vertical = ratio(grid, VERTICAL)
    regions_found = regions(partitions)
    over = count_over(grid, horizontal, vertical, regions_found)
    for name in sorted(over, key=over.get, reverse=True):
        print(f"congestion_map: {name}: {over[name]} gcells over capacity in the map", flush=True)
    if args.report:
        counts = report_counts(args.report, regions_found)
        for name in sorted(counts, key=counts.get, reverse=True):
            print(f"congestion_map: {name}: {counts[name]} gcells in {args.report}", flush=True)
    print_free_tracks(grid, partitions)

    # Both maps and the legend, the strip scaled to the requested width
    scale = args.pixels / grid["x_high"]
    band_height = int(round(grid["y_high"] * scale))
    image = np.zeros((2 * band_height + 3 * (TEXT_HEIGHT + 40) + 60, args.pixels + 2 * MARGIN, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    end = draw_band(image, TEXT_HEIGHT + 20, grid, horizontal, partitions, scale,
                    "FULLEST HORIZONTAL LAYER OF M2 M4 M6")
    end = draw_band(image, end + TEXT_HEIGHT + 50, grid, vertical, partitions, scale,
                    "FULLEST VERTICAL LAYER OF M3 M5 M7")
    draw_legend(image, end + 36)
    write_png(args.out, image, args.grid)
    print(f"congestion_map: wrote {args.out} ({image.shape[1]} x {image.shape[0]} pixels, "
          f"{1 / scale:.3f} um a pixel)", flush=True)


if __name__ == "__main__":
    main()
