#!/usr/bin/env python3
# Where a partition's supply current enters the top's grid, from the drop
# check's current and voltage files

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def placements(def_path, master):
    """Name and lower left corner (um) of each instance of master in a DEF."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        sys.exit(f"ir landings: {def_path} has no units")
    dbu = int(units.group(1))
    found = {}
    for match in re.finditer(rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", text, re.M):
        found[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    if not found:
        sys.exit(f"ir landings: no {master} in {def_path}")
    return found


def size(lef_path, master):
    text = Path(lef_path).read_text()
    match = re.search(rf"MACRO {master}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if match is None:
        sys.exit(f"ir landings: no size of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


parser = argparse.ArgumentParser(description="Sum the current that crosses the landings of each lane.")
parser.add_argument("ir", help="the run's ir folder")
parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
parser.add_argument("--lef", required=True, help="the lane's abstract")
parser.add_argument("--lanes", nargs="+", default=["u_lane0", "u_lane1"])
parser.add_argument("--lines", type=int, default=4, help="lines of the current file to quote for each lane")
args = parser.parse_args()

lanes = placements(args.def_path, "trb_lane")
width, height = size(args.lef, "trb_lane")
ir = Path(args.ir)
for net in ("VDD", "VSS"):
    current_file = ir / f"{net}.current.csv"
    voltage_file = ir / f"{net}.voltage.csv"
    for path in (current_file, voltage_file):
        if not path.is_file():
            sys.exit(f"ir landings: missing {path}")
    # the partitions' own nodes
    nodes = {}
    with voltage_file.open() as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            if row["Instance"] in args.lanes and row["Terminal"] == net:
                nodes[row["Instance"]] = row
    rows = {name: defaultdict(float) for name in args.lanes}
    quotes = {name: [] for name in args.lanes}
    with current_file.open() as handle:
        header = handle.readline().rstrip("\n")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                sys.exit(f"ir landings: unparsed line in {current_file}: {line.strip()}")
            layer_a, xa, ya, layer_b, xb, yb, amps = fields
            if {layer_a, layer_b} != {"M5", "M6"}:
                continue
            x, y = float(xa), float(ya)
            for name in args.lanes:
                x0, y0 = lanes[name]
                if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
                    rows[name][round(y, 3)] += abs(float(amps))
                    quotes[name].append((abs(float(amps)), line.rstrip("\n")))
    for name in args.lanes:
        if name not in nodes:
            sys.exit(f"ir landings: {voltage_file} has no {net} node of {name}")
        node = nodes[name]
        total = sum(rows[name].values())
        print(f"{net} {name}: node {node['Layer']} ({node['X location']}, {node['Y location']}) "
              f"at {float(node['Voltage']):.4f} V; {total * 1e3:.2f} mA crosses the M5 to M6 landings")
        if not rows[name]:
            sys.exit(f"ir landings: no M5 to M6 landing of {name} in {current_file}")
        even = total / len(rows[name])
        for y in sorted(rows[name]):
            share = rows[name][y]
            print(f"  M6 row y = {y:8.3f}: {share * 1e3:6.2f} mA ({share / even:4.2f} x an even share)")
        print(f"  the landings with most current, from {current_file.name}:")
        print(f"    {header}")
        for _, line in sorted(quotes[name], reverse=True)[:args.lines]:
            print(f"    {line}")
