# Top pin plan

import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from pin_plan import Plan

PLANES = 20
POSITIONS = 32
BIN_BITS = 20
LANES = 4


def settings():
    """Plain values of the level's settings."""
    values = {}
    with open(Path(__file__).resolve().parent / "settings.tcl") as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def macro_width(name):
    """Width of a macro in the LEF files of the run."""
    for lef in os.environ["LEF_FILES"].split():
        with open(lef) as handle:
            match = re.search(rf"^MACRO {name}\n.*?SIZE ([\d.]+) BY", handle.read(), re.S | re.M)
        if match:
            return float(match.group(1))
    raise SystemExit(f"pin plan: no LEF of {name}")


values = settings()
plan = Plan(sys.argv[1])
low, high = (float(x) for x in values["pin_span"])

# FFT bits by plane under the distributor's planes, with the clock in the
# middle of the span and the frame flags just west of it
pitch = plan.edges["south"]["pitch"]
clock = plan.tracks("south", (low + high) / 2, high)[0]
plan.place("clk", "south", clock)
west = []
east = []
for plane in range(PLANES):
    bits = [f"fft_data[{BIN_BITS * position + plane}]" for position in range(POSITIONS)]
    if plane < PLANES // 2:
        west += bits
    else:
        east += bits
plan.edge("south", west + ["fft_valid", "fft_start"], span=(low, clock - 2 * pitch))
plan.edge("south", east, span=(clock + 2 * pitch, high))

# Each lane's word above its lane, the lanes at the placement's pitch, and
# lane 3 only up to the end of the span
lane_width = macro_width("trb_lane")
grid = 8 * 0.054
lane_pitch = round((lane_width + float(values["lane_channel"][0])) / grid) * grid
lane_west = float(values["lane_origin"][0])
north_end = float(values["north_pin_end"][0])
for lane in range(LANES):
    start = max(low, lane_west + lane * lane_pitch + 1.0)
    end = min(north_end, lane_west + lane * lane_pitch + lane_width - 1.0)
    plan.edge("north", [f"lane{lane}_data", f"lane{lane}_valid", f"lane{lane}_start"], span=(start, end))

# Control, test and APB on the east edge, scan lowest, nearest the lanes'
# and the distributor's scan pins
plan.edge("east", [
    "scan_in", "scan_out", "scan_en", "test_mode", "rst_n",
    "presetn", "pclk", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
    "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr",
], margin=2.0)

plan.write(sys.argv[2])
