# Top layout settings

# floorplan
# The height holds the core margins, a south margin of 2.70 um, the
# distributor (19.71), the loop filter strip (11.34), the lane row (119.5)
# and the output staging strip (7.13). The width follows from the lane row
# (4 lanes of 64.8 um at a pitch of 74.736 um from x = 3.024, so it ends at
# 292.032): revision B0, at 0.9 of the width, must keep 7.6 um east of it,
# and B0's east tenth must begin east of the last north or south pin at
# x = 270, so at least 333.334. At 333.936, on the 0.432 um grid, the tenth
# begins at 270.488. The outline is 2.08:1.
set die_width 333.936
set die_height 160.92
set core_margin 0.27
set signal_layers M2-M7
set clock_layers M2-M7

# partitions, lower left corners on the site and track grids
# The distributor's planes end 262 um east of its west edge, at the top's
# last FFT pin (x = 270).
set lane_origin {3.024 34.02}
set lane_channel 10.0
set distributor_origin {7.776 2.97}
set macro_halo {1.08 0.54}
# views of the partitions that the top reads: views_placed from the placed
# partitions, views once they are routed
set partition_views views_placed

# Revision B0 takes the east tenth off the die. It keeps this much room east
# of lane 3, where the control logic moves in B0.
set shrink 0.9
set shrink_margin 7.6

# power grid
# M7 straps over the whole die join the rails of the top's strips and the
# distributor's M6 pins. Their pitch and offset put a pair in the west margin
# and in every channel. M6 straps over each lane join its M5 pins, and an M8
# and M9 mesh feeds them all.
set strap_layer M7
set strap_width 0.544
set strap_spacing 0.544
set strap_pitch 10.688
set strap_offset 0.2
set lane_strap_width 0.288
set lane_strap_spacing 0.096
set lane_strap_pitch 10.8
set lane_strap_offset 4.0
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set mesh_offset 5.0
# Each partition's power for the drop estimate, the larger of the lane's
# (75 mW) and the distributor's (14 mW) at the placement's default activity
set macro_power 0.075

# pins
set pin_layers {north M5 south M5 east M4}
set pin_length 0.3
set pin_clearance 0.1
# North and south pins stay west of B0's east tenth
set pin_span {8.0 270.0}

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
