# Distributor pin plan

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from pin_plan import Plan

PLANES = 20
POSITIONS = 32
BIN_BITS = 20
LANES = 4

# The planes end under the top's last FFT pin (x = 270 there), which lies
# 262 um east of this block's west edge. The select code ports take the
# rest of the north edge.
PLANE_END = 262.0

plan = Plan(sys.argv[1])
west = plan.die[0] + 1.0
east = plan.die[2] - 1.0
if PLANE_END > east - 10.0:
    raise SystemExit(f"pin plan: die of {plan.die[2]:.1f} um leaves no room east of the planes")


def plane_bits(bus, plane):
    return [f"{bus}[{BIN_BITS * position + plane}]" for position in range(POSITIONS)]


# FFT bits by plane from the west, with the frame flags between the halves
south = []
for plane in range(PLANES):
    if plane == PLANES // 2:
        south += ["in_valid", "in_start"]
    south += plane_bits("in_data", plane)
plan.edge("south", south, span=(west, PLANE_END))

# Output bits by plane, each lane's flags over the middle of its quarter of
# the planes, and the clock at the centre of the edge
north = []
per_lane = PLANES // LANES
for plane in range(PLANES):
    north += plane_bits("out_data", plane)
    if plane % per_lane == per_lane // 2:
        lane = plane // per_lane
        north += [f"out_valid[{lane}]", f"out_start[{lane}]"]
plan.edge("north", north, span=(west, PLANE_END), centre="clk")

# Select codes, reset and scan east of the planes, nearest the register file
plan.edge("north", ["rst_n", "scan_en", "scan_in", "scan_out", "sel"], span=(PLANE_END + 1.0, east))

plan.write(sys.argv[2])
