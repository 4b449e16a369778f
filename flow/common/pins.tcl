# Pin placement from the pin plan

source $::env(FLOW_DIR)/common/load.tcl
open_stage 2_floorplan

source $build/3_pins.tcl

# every port must have a place
set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports have no place"
}

report_stage 3_pins
save_stage 3_pins
