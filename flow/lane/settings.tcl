# Lane layout settings

# floorplan
# The height sets the lane row of the top and with it the top's 2.2:1
# outline. The width is release 1.3's, which 53% utilization gave, and is
# now held so that the 1.2 GHz grade drops into the same top.
set utilization 0.53
set die_width 68.256
set die_height 115.02
# Placement of revision A0's first outline held 2.6% more cell area than
# synthesis gave (3,261.3 against 3,177.4 um2 with the scan twins)
set placement_growth 1.026
set signal_layers M2-M5
set clock_layers M2-M5

# macro column
set macro_master fakeregfile_128x64
set macro_orient MY
set macro_halo {1.08 0.54}
set macro_pin_reserve {4.0 50}

# power grid
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.488
set strap_offset 1.5
set macro_power 0.002

# pins
set pin_layers {north M5 south M5}
set pin_length 0.3
set pin_clearance 0.1

# taps
set tap_distance 25

# placement
set place_density 0.62

# scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# chains of each clock and their port bits
set scan_chains {clk {0 1 2 3}}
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
set spare_groups 12
# The mix follows the level's netlist, in LVT, which leaks least and
# leaves the SLVT share as it was: a metal-only change can't swap flavour.
set spare_mix {
  INVx1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x2_ASAP7_75t_L 1
  FAx1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
# The rotators, the ramp generator and the correlator share the area east
# of the macro column, which the registers span
set spare_areas {{registers *}}

# clock tree
# Estimate clock wires on M5, where the trunks go, rather than on the
# platform's average, which is nearly three times as resistive
set clock_wire_layer M5
# No skew on purpose, so that repair keeps the tree as built and the macro
# leaves keep their lead
set clock_max_skew 0

# macro clock leaves
# The macro clock pins hang on a leaf of their own, launched this many ps
# ahead of the registers at the fast corner, because every macro input needs
# 50 ps of hold there. A leaf is fed from a tree net within the given um of
# the pins whose driver arrives up to the given ps ahead of the aim, and the
# closest few are tried. The two pins of a macro take 50 fF, so the leaf
# buffer is one of the larger sizes, with a slew at the slow corner (ps)
# that keeps the pins within sign-off's 60 ps at typical.
set macro_clock_pins {wclk rclk}
set macro_clock_corner fast
set macro_clock_advance 25
set macro_clock_near 45
set macro_clock_reach 70
set macro_clock_tries 8
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_slew 50

# repair after the tree, in ps
# The hold margin covers the step from estimates to extraction and leaves
# about 5 ps at the fast corner for the top's flat timing
set setup_margin 0
set hold_margin 8

# routing
# Detailed routing starts only from a global route whose setup slack at the
# slow corner (ps) is above this floor, a hundredth of the period
set route_setup_floor -9
# Routed timing is repaired again where setup misses or hold falls below
# this floor (ps), which is left for the top's flat timing
set hold_floor 6
