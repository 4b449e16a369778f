# Power grid

source $::env(FLOW_DIR)/common/load.tcl
open_stage 4_macros

source $flow/$level/pdn.tcl
pdngen

# A partition's supply pins are the pieces of its straps where the top lands
if {[info commands make_supply_pins] ne ""} {
  make_supply_pins
}

# At a top, the partitions' supply pins must lie under its straps
if {[info exists landing_masters]} {
  check_landings $landing_masters
}

# the grid must reach every macro supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_stage 5_pdn
save_stage 5_pdn
