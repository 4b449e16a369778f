# Top layout settings

# floorplan
# The height holds the core margins, a south margin of 2.70 um, the
# distributor (20.52), the loop filter strip (11.34), the lane row (115.02)
# and the output staging strip (7.29), 157.41 in all. The width follows from
# the lane row (4 lanes of 68.256 um at a pitch of 78.192 um from x = 3.024,
# so it ends at 305.856). Revision B0, at 0.9 of the width, must keep 7.6 um
# east of it for the control logic, so the width is at least 348.284, and
# 348.624 on the 0.432 um grid. B0's edge then lies at 313.74 on the site
# grid, 7.88 um east of lane 3, and B0's east tenth begins at 282.366. The
# outline is 2.215:1.
set die_width 348.624
set die_height 157.41
set core_margin 0.27
set signal_layers M2-M7
set clock_layers M2-M7

# partitions, lower left corners on the site and track grids
# The distributor's planes end 262 um east of its west edge, at the top's
# last FFT pin (x = 270).
set lane_origin {3.024 34.83}
set lane_channel 10.0
# The distributor's origin stands with the landing settings, since its
# supply pins follow from it
set macro_halo {1.08 0.54}
# views of the partitions that the top reads: views_placed from the placed
# partitions, views once they are routed
set partition_views views

# Revision B0 takes the east tenth off the die. It keeps this much room east
# of lane 3, where the control logic moves in B0.
set shrink 0.9
set shrink_margin 7.6

# power grid
# M7 straps over the whole die join the rails of the top's strips and the
# distributor's M6 pins. M6 straps over each lane join its M5 pins, and an M8
# and M9 mesh feeds them all. The M7 and M6 straps are the landings that the
# partitions' supply pins lie under, set once for both levels.
set strap_layer $die_strap_layer
set strap_width $die_strap_width
set strap_spacing $die_strap_spacing
set strap_pitch $die_strap_pitch
set strap_offset $die_strap_offset
set mesh_width 1.6
set mesh_spacing 1.6
# M8 straps stand at half the M9 pitch. M9's straps are the block's supply
# pins; M8 carries the bumps' current across the die to the M7 straps, and
# the top's drop read 2.0017% on VDD with M8 at the M9 pitch.
set mesh_m8_pitch 5.4
set mesh_m8_spacing 1.1
set mesh_pitch 10.8
set mesh_offset 5.0
# Each partition's power for the drop estimate, the larger of the lane's
# (75 mW) and the distributor's (14 mW) at the placement's default activity
set macro_power 0.075

# pins
set pin_layers {north M5 south M5 east M4}
set pin_length 0.3
# North and south pins keep clear of the vias that join the M7 straps to
# the rails of the edge rows. The clearance counts from a strap's centre, so
# it takes in half the strap's width.
set pin_clearance 0.4
# North and south pins stay west of B0's east tenth. The FFT pins end under
# the distributor's last plane, and lane 3's output pins may go on to 1.37
# um short of the tenth.
set pin_span {8.0 270.0}
set north_pin_end 281.0

# taps
set tap_distance 25

# placement
# Spread the top's logic evenly over its regions, so that no part of a
# region is left without logic
set place_density uniform

# scan
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# chains of each clock and their port bits
set scan_chains {clk {18 19} pclk {20}}
# Test mode takes the resets past their synchronizers, so these stay plain
set scan_exclude {u_core_reset_sync.* u_apb_reset_sync.*}
set scan_not_last {*_sync.stage1*}

# repair in every stage
# Repair puts no buffers against crosstalk, which no limit asks for. Over the
# partitions it buffered 11,000 nets at global route and overflowed the
# channels.
set crosstalk_repair 0

# spare cells
# Groups for metal-only changes, laid on a grid so that every register has
# one within the reach (um, along the routes). The reach gives a change
# about 30 ps of wire at SS each way. The grid takes each group's spread
# once legal off the reach.
set spare_prefix spare
set spare_reach 30.0
set spare_spread 3.0
# groups that the grid gives, which the flow and the spare check hold it to
set spare_groups 26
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
# Groups in the loop filter and output staging strips and the control
# column, whose regions hold them
set spare_areas {{region loop_filter_*} {region output_stage_*} {region control}}

# clock tree
# Estimate clock wires on M7, which with M6 is all that the top may use over
# the lanes
set clock_wire_layer M7
# No skew on purpose, as in the partitions. With a bound of 20 ps the
# builder still kept skew on purpose, and left the loop filters' product
# registers up to 64 ps ahead of the error registers that launch into them,
# so that the top missed its global route floor in two of four trials.
# Without a bound it left 80 ps between them and the products missed setup
# by 106 ps.
set clock_max_skew 0
# The builder balances each partition's clock pin against the insertion
# delay of its view. The reports give how far each pin leads the registers.
set partition_clock_pin clk

# repair after the tree, in ps
# Hold repair may use the kit's hold cells, which every other step leaves
# out. Every pclk path carries 300 ps of hold uncertainty, so it needs about
# 285 ps of delay at FF, which plain buffers give only in long chains.
set hold_cells {HB*_ASAP7_75t_*}
# The setup margin covers the step from the flow's timing to sign-off's,
# which read the FFT inputs 7.6 ps worse
set setup_margin 10
set hold_margin 8

# routing
# The estimate on the global routes reads the top about 40 ps worse in setup
# and 50 ps worse in hold than extraction does (-39.2 against -1.8 ps of
# setup, -51.9 against +0.7 ps of hold, in one layout), mostly on the clock,
# whose arrivals it spreads over 94 ps where the routed tree spreads them
# over 41. Repair on it added 845 hold cells that the routed layout did not
# need, so the top repairs only slew and capacitance there, and timing on
# extracted wires after detailed routing. The floor for starting detailed
# routing allows for the same step.
set route_repair_setup 0
set route_setup_floor -45
# Routed hold is repaired where it falls below this floor (ps), for the step
# to sign-off's extraction. On the landing pins' build the step was 3.3 ps
# at the worst FFT input (fft_data[491] into the distributor: sign-off's
# clock reached the distributor 2.5 ps later and the launching register
# 0.8 ps earlier), so the flow's +3.2 ps read -0.08 ps at sign-off. The floor
# of 3 ps that had served is raised to cover it.
set hold_floor 5
