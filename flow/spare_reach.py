#!/usr/bin/env python3
"""Wire delay at SS over a spare group's reach"""

import argparse
import bisect
import gzip
import re
import sys

# routing layers of each level, horizontal and vertical in pairs
LEVEL_PAIRS = {
    "lane": [("M2", "M3"), ("M4", "M5")],
    "distributor": [("M2", "M3"), ("M4", "M5"), ("M6", "M5")],
    "top": [("M2", "M3"), ("M4", "M5"), ("M6", "M7")],
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare reach: no cell {cell} in the library")
    depth = 0
    index = library.index("{", start)
    begin = index
    while True:
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[begin:index]
        index += 1


def delay_table(cell, pin, kind):
    start = cell.find(f"pin ({pin})")
    table = cell.find(kind, start)
    if start < 0 or table < 0:
        sys.exit(f"spare reach: no {kind} table on pin {pin}")
    text = cell[table:table + 4000]
    slews = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"', text).group(1).split(",")]
    loads = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"', text).group(1).split(",")]
    values = re.search(r"values\s*\(([^;]+)\);", text, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    return slews, loads, rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        high = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return high - 1, high

    s_low, s_high = bracket(slews, slew)
    l_low, l_high = bracket(loads, load)
    s_part = (slew - slews[s_low]) / (slews[s_high] - slews[s_low])
    l_part = (load - loads[l_low]) / (loads[l_high] - loads[l_low])
    low = rows[s_low][l_low] * (1 - l_part) + rows[s_low][l_high] * l_part
    high = rows[s_high][l_low] * (1 - l_part) + rows[s_high][l_high] * l_part
    return low * (1 - s_part) + high * s_part


def layer_rc(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="SS Liberty of the driving cell (kOhm, fF, ps)")
    parser.add_argument("--rc", required=True, help="the kit's layer RC settings (kOhm and fF per um)")
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--pin", default="Y")
    parser.add_argument("--load", type=float, default=0.6, help="input pin at the far end (fF)")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew of the driver (ps)")
    parser.add_argument("--lengths", default="10,20,30,40,50,60")
    args = parser.parse_args()

    cell = cell_text(read_text(args.liberty), args.cell)
    rise = delay_table(cell, args.pin, "cell_rise")
    fall = delay_table(cell, args.pin, "cell_fall")
    rc = layer_rc(args.rc)

    def gate(load):
        return max(lookup(rise, args.slew, load), lookup(fall, args.slew, load))

    # the driver's delay into the wire, the part of it that the wire's load
    # adds, and the wire's own Elmore delay with the pin at its end; half the
    # length runs on each layer of a pair
    print(f"spare reach: {args.cell} at SS driving a wire to one {args.load} fF pin, slew {args.slew} ps")
    print("level\tlayers\tlength_um\twire_fF\tdriver_ps\tgate_ps\twire_ps\ttotal_ps")
    for level, pairs in LEVEL_PAIRS.items():
        for pair in pairs:
            if any(layer not in rc for layer in pair):
                sys.exit(f"spare reach: no RC for {pair}")
            resistance = sum(rc[layer][0] for layer in pair) / 2
            capacitance = sum(rc[layer][1] for layer in pair) / 2
            for length in (float(value) for value in args.lengths.split(",")):
                wire_c = capacitance * length
                wire_r = resistance * length
                added = gate(args.load + wire_c) - gate(args.load)
                elmore = wire_r * (wire_c / 2 + args.load)
                print(f"{level}\t{pair[0]}/{pair[1]}\t{length:.0f}\t{wire_c:.2f}\t{gate(args.load + wire_c):.1f}\t"
                      f"{added:.1f}\t{elmore:.1f}\t{added + elmore:.1f}")


if __name__ == "__main__":
    main()
