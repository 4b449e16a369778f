# Lane pin plan

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "common"))
from pin_plan import Plan

plan = Plan(sys.argv[1])

# Inputs in slot and bit order from the west, then the loop and control
# ports, with the clock at the centre of the edge
plan.edge("south", [
    "in_data", "in_valid", "in_start",
    "timing_word", "cfg_window", "ted_value", "ted_valid",
    "flag_cut", "flag_long", "flag_early",
    "rst_n", "scan_en", "scan_in", "scan_out",
], centre="clk")

# Rotated word in bin and bit order from the west
plan.edge("north", ["out_data", "out_valid", "out_start"])

plan.write(sys.argv[2])
