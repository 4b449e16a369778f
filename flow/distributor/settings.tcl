# Distributor layout settings

# floorplan
# The strip spans the lane row above it, so its height is set for the
# target utilization at that width.
set utilization 0.50
# Placement of revision A0's first outline held 2.9% more cell area than
# synthesis gave (2,747.1 against 2,669.5 um2 with the scan twins)
set placement_growth 1.029
# The top places the strip by this width, with its planes ending above the
# last FFT pin, so the width stays fixed and the utilization follows.
set die_width 277.776
set core_margin 0.27
set signal_layers M2-M6
set clock_layers M2-M6

# no macros, so rows run the whole width
set macro_halo {0 0}

# power grid: M5 straps under M6 straps, which are the supply pins
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5
set supply_layer M6
set supply_width 0.288
set supply_spacing 0.096
set supply_pitch 5.13
set supply_offset 2.229

# pins
set pin_layers {north M5 south M5}
set pin_length 0.3
set pin_clearance 0.1

# taps
set tap_distance 25

# placement
set place_density 0.58

# rows of the bands that hold each plane's input and output registers
# Eight rows leave room for the FFT inputs' hold cells beside the input
# registers. With six, the hold repair after the tree at 0.8333 ns found
# no room for a third of them and left 823 endpoints missing hold at FF.
set plane_band_rows 8

# scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# chains of each clock and their port bits
set scan_chains {clk {0 1}}
set scan_exclude {}
set scan_not_last {}

# spare cells
# Groups for metal-only changes, laid on a grid so that every register has
# one within the reach (um, along the routes). The reach gives a change
# about 30 ps of wire at SS each way. The grid takes each group's spread
# once legal off the reach.
set spare_prefix spare
set spare_reach 30.0
set spare_spread 3.0
# groups that the grid gives, which the flow and the spare check hold it to
set spare_groups 9
# The mix follows the level's netlist, in LVT, which leaks least and
# leaves the SLVT share as it was: a metal-only change can't swap flavour.
# The select network has no adder, and its complex gates are OAI21 and
# OAI22.
set spare_mix {
  INVx1_ASAP7_75t_L 2
  INVx3_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_areas {{registers *}}

# clock tree
# Estimate clock wires on M5 rather than on the platform's average, which is
# nearly three times as resistive
set clock_wire_layer M5
set clock_max_skew 0

# repair after the tree, in ps
set setup_margin 0
set hold_margin 8

# routing
# Detailed routing starts only from a global route whose setup slack at the
# slow corner (ps) is above this floor, a hundredth of the period
set route_setup_floor -9
# Routed hold is repaired where it falls below this floor (ps), which is
# left for the top's flat timing
set hold_floor 6
