#!/usr/bin/env python3
# Lane power against the top's count of a lane

import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"lane power: {message}")
    print("lane power: FAIL")
    sys.exit(1)


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("REPORT", "NETLIST"),
                    help="a lane sign-off run's report.json and its layout netlist, once for each grade")
parser.add_argument("--lane-limits", required=True, help="the lane's limits, with each buffer macro's power")
parser.add_argument("--top-limits", required=True, nargs="+", help="the top's limits of each grade")
args = parser.parse_args()

# each buffer macro as the drop requirement takes it
with open(args.lane_limits, "rb") as handle:
    lane_limits = tomllib.load(handle)
macro_mw = lane_limits.get("power", {}).get("macro_mw", {})
if len(macro_mw) != 1:
    fail(f"{args.lane_limits} gives {len(macro_mw)} buffer macro powers, one is expected")
(macro_name, each_macro_mw), = macro_mw.items()

# the top's count of a lane, the least over the grades
counts = []
for path in args.top_limits:
    with open(path, "rb") as handle:
        count = tomllib.load(handle).get("power", {}).get("macro_mw", {}).get("trb_lane")
    if not isinstance(count, (int, float)):
        fail(f"{path} gives no power for trb_lane")
    print(f"lane power: {path} counts a lane at {count:.2f} mW")
    counts.append(float(count))
limit = min(counts)

misses = []
for report_path, netlist_path in args.run:
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {report_path}: {error}")
    try:
        with open(netlist_path) as handle:
            macros = len(re.findall(rf"^\s*{re.escape(macro_name)}\s", handle.read(), re.M))
    except OSError as error:
        fail(f"can't read {netlist_path}: {error}")
    if macros == 0:
        fail(f"{netlist_path} holds no {macro_name}")

    # logic is the run's power less what it counts for its macros
    period = figure(report, "period_ns", report_path)
    power = figure(report, "power_mw", report_path)
    macro_power = figure(report, "macro_power_mw", report_path)
    logic = power - macro_power
    counted = logic + macros * each_macro_mw
    print(f"lane power: {report_path} at {period} ns: {power:.2f} mW, macros {macro_power:.2f} mW, "
          f"logic {logic:.2f} mW, with {macros} x {each_macro_mw:.1f} mW {counted:.2f} mW against {limit:.2f} mW")
    if counted >= limit:
        misses.append(f"{report_path}: {counted:.2f} mW")

if misses:
    fail("a lane draws its count or more: " + ", ".join(misses))
print("lane power: PASS")
