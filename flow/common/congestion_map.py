#!/usr/bin/env python3
# Congestion map of a global route

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4
BACKGROUND = (40, 40, 48)
OUTLINE = (200, 200, 200)


def colour(ratio):
    """Yellow just over capacity, red at twice the capacity and more."""
    share = max(0.0, min(1.0, ratio - 1.0))
    return (255, int(220 * (1.0 - share)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the crowded gcells of a congestion report.")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    args = parser.parse_args()

    for path in (args.def_file, args.report):
        if not Path(path).is_file():
            sys.exit(f"congestion picture: missing input {path}")
    with open(args.def_file) as handle:
        header = handle.read(4096)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]

    # every crowded gcell with its demand over capacity
    crowded = []
    with open(args.report) as handle:
        text = handle.read()
    for entry in re.finditer(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             text, re.S):
        capacity, usage = int(entry.group(1)), int(entry.group(2))
        crowded.append(([float(v) for v in entry.groups()[2:]], usage / max(capacity, 1)))

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))
    for (x0, y0, x1, y1), ratio in sorted(crowded, key=lambda item: item[1]):
        for row in range(int((die[3] - y1) * SCALE), min(height, int((die[3] - y0) * SCALE) + 1)):
            for column in range(int((x0 - die[0]) * SCALE), min(width, int((x1 - die[0]) * SCALE) + 1)):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(colour(ratio))
    for column in range(width):
        for row in (0, height - 1):
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(OUTLINE)
    for row in range(height):
        for column in (0, width - 1):
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(OUTLINE)
    write_png(args.picture, pixels, width, height)
    worst = max((ratio for _, ratio in crowded), default=0.0)
    print(f"congestion picture: {len(crowded)} crowded gcells, worst at {100 * worst:.0f} % of capacity, "
          f"wrote {args.picture}")


if __name__ == "__main__":
    main()
