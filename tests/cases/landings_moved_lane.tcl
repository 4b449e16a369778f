# A bad input for the top's landing check: lane 0 moved one M6 pitch's tenth
# (1.08 um) north of its place, so that its supply pins leave the top's M6
# straps. The check must fail. Run on a built top with
#   make LEVEL=top run SCRIPT=tests/cases/landings_moved_lane.tcl

source $::env(FLOW_DIR)/common/landings.tcl
read_db $::env(BUILD_DIR)/5_pdn.odb
set block [ord::get_db_block]
set inst [$block findInst u_lane0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(1.08 * [$block getDbUnitsPerMicron])}]
if {[catch {check_landings {trb_lane trb_distributor}} message]} {
  puts "landing probe: the check failed, as it must: $message"
} else {
  puts "landing probe: the check passed a lane off its landings"
  exit 1
}
