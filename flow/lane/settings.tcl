# Lane layout settings

# floorplan
set utilization 0.53
set die_height 119.5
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
