# Power grid

source $::env(FLOW_DIR)/common/load.tcl
open_stage 4_macros

source $flow/$level/pdn.tcl
pdngen

# the grid must reach every macro supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_stage 5_pdn
save_stage 5_pdn
