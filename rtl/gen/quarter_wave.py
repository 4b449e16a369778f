#!/usr/bin/env python3
"""Quarter-wave table generator for the ramp generator."""

import argparse
import math
import sys

BEGIN = "// begin quarter-wave table"
END = "// end quarter-wave table"


def table_lines(indent):
    lines = []
    for index in range(257):
        value = math.floor(512 * math.sin(2 * math.pi * index / 1024) + 0.5)
        lines.append(f"{indent}9'd{index}: quarter_wave = 10'd{value};\n")
    lines.append(f"{indent}default: quarter_wave = 10'd0;\n")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Replace the quarter-wave table between its markers in the RTL, "
        "Q[i] = floor(512 sin(2 pi i / 1024) + 0.5) for i = 0 to 256.")
    parser.add_argument("--check", action="store_true", help="compare the table with the formula and change nothing")
    parser.add_argument("rtl", help="SystemVerilog file holding the table")
    arguments = parser.parse_args()

    with open(arguments.rtl) as handle:
        lines = handle.readlines()
    begins = [n for n, line in enumerate(lines) if line.strip() == BEGIN]
    ends = [n for n, line in enumerate(lines) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        sys.exit(f"{arguments.rtl}: expected one pair of table markers")
    first = begins[0] + 1
    last = ends[0]
    indent = lines[begins[0]][: len(lines[begins[0]]) - len(lines[begins[0]].lstrip())]
    wanted = table_lines(indent)

    if arguments.check:
        if lines[first:last] != wanted:
            sys.exit(f"{arguments.rtl}: quarter-wave table differs from the formula")
        print(f"{arguments.rtl}: quarter-wave table matches, 257 entries")
        return

    lines[first:last] = wanted
    with open(arguments.rtl, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.rtl}: quarter-wave table written, 257 entries")


if __name__ == "__main__":
    main()
