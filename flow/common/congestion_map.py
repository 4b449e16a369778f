#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

SCALE = 6
OUTLINE = (200, 200, 200)
CROWDED = (255, 255, 255)

# colour by the share of tracks in use
STEPS = [(0.0, (20, 30, 90)), (0.5, (30, 150, 90)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]


def colour(share):
    for (low, low_colour), (high, high_colour) in zip(STEPS, STEPS[1:]):
        if share <= high:
            weight = max(0.0, (share - low) / (high - low))
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return STEPS[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_resources(report):
    """Direction and track count of each routing layer, from the router's report."""
    layers = {}
    for match in re.finditer(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)", report, re.M):
        if int(match.group(3)) > 0:
            layers[match.group(1)] = (match.group(2), int(match.group(3)))
    if not layers:
        sys.exit("congestion map: the route report has no resource table")
    return layers


def read_guides(path, units):
    """Guide boxes in microns, by layer."""
    boxes = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[4].startswith("M"):
            boxes[fields[4]].append([float(v) / units for v in fields[:4]])
    if not boxes:
        sys.exit(f"congestion map: no guides in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the share of routing tracks that a global route uses.")
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("route_report")
    parser.add_argument("congestion_report")
    parser.add_argument("picture")
    args = parser.parse_args()

    for path in (args.def_file, args.guides, args.route_report, args.congestion_report):
        if not Path(path).is_file():
            sys.exit(f"congestion map: missing input {path}")
    with open(args.def_file) as handle:
        header = handle.read(4096)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
    layers = read_resources(open(args.route_report).read())
    guides = read_guides(args.guides, units)

    # The smallest guide is one gcell
    gcell = min(min(x1 - x0, y1 - y0) for boxes in guides.values() for x0, y0, x1, y1 in boxes)
    columns = int((die[2] - die[0]) / gcell + 0.999)
    rows = int((die[3] - die[1]) / gcell + 0.999)

    # Each guide that runs along its layer uses one track at every gcell edge
    # that it crosses. A layer's tracks are taken as spread evenly over its
    # edges, so that the share is of the router's own resources.
    demand = {"Horizontal": defaultdict(float), "Vertical": defaultdict(float)}
    capacity = {"Horizontal": 0.0, "Vertical": 0.0}
    for layer, (direction, tracks) in layers.items():
        edges = (columns - 1) * rows if direction == "Horizontal" else columns * (rows - 1)
        capacity[direction] += tracks / max(edges, 1)
        for x0, y0, x1, y1 in guides.get(layer, []):
            first_column, last_column = int((x0 - die[0]) / gcell + 0.5), int((x1 - die[0]) / gcell + 0.5) - 1
            first_row, last_row = int((y0 - die[1]) / gcell + 0.5), int((y1 - die[1]) / gcell + 0.5) - 1
            if direction == "Horizontal":
                for column in range(first_column, last_column):
                    demand[direction][(column, first_row)] += 1
                    demand[direction][(column + 1, first_row)] += 1
            else:
                for row in range(first_row, last_row):
                    demand[direction][(first_column, row)] += 1
                    demand[direction][(first_column, row + 1)] += 1

    # Half of each edge belongs to either gcell beside it
    share = {}
    for direction, cells in demand.items():
        for cell, count in cells.items():
            share[cell] = max(share.get(cell, 0.0), count / 2 / max(capacity[direction], 1e-9))

    crowded = []
    for entry in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.congestion_report).read()):
        crowded.append([float(v) for v in entry.groups()])

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(colour(0.0) * (width * height))

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, int((die[3] - y1) * SCALE)), min(height, int((die[3] - y0) * SCALE) + 1)):
            for column in range(max(0, int((x0 - die[0]) * SCALE)), min(width, int((x1 - die[0]) * SCALE) + 1)):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(rgb)

    for (column, row), value in share.items():
        x0, y0 = die[0] + column * gcell, die[1] + row * gcell
        fill(x0, y0, x0 + gcell, y0 + gcell, colour(value))
    for x0, y0, x1, y1 in crowded:
        fill(x0, y0, x1, y1, CROWDED)
    for column in range(width):
        for row in (0, height - 1):
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(OUTLINE)
    for row in range(height):
        for column in (0, width - 1):
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(OUTLINE)
    write_png(args.picture, pixels, width, height)

    values = sorted(share.values())
    worst = values[-1] if values else 0.0
    over = sum(1 for value in values if value > 1.0)
    print(f"congestion map: gcells of {gcell:.2f} um, busiest at {100 * worst:.0f} % of its tracks, "
          f"{over} over 100 % by the mean capacity, {len(crowded)} crowded by the router, wrote {args.picture}")


if __name__ == "__main__":
    main()
