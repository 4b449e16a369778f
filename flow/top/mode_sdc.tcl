# Constraints of one sign-off mode, as the timer holds them

source $::env(FLOW_DIR)/common/load.tcl
set mode $::env(MODE_NAME)
set config $::env(MODE_CONFIG)
set output $::env(MODE_SDC)

# find the mode's files and variables in the sign-off configuration
set setup [exec $::env(PYTHON) $flow/top/signoff_modes.py $config $mode]
puts "mode sdc: $mode reads [dict get $setup sdc]"

# Load the slow corner alone with the routed parasitics. The port budgets
# then count from the register nearest the mean clock arrival at that
# corner, and the driving cell is written without a library, so that the
# file reads at any corner.
read_db $build/final.odb
read_libraries
source $rc_file
read_spef $build/final.spef

# read the constraints with the mode's variables
set ::clock_tree_built 1
dict for {name value} [dict get $setup vars] {
  set ::$name $value
  set ::env($name) $value
}
# the reference pins that every corner shares
if {[info exists ::env(REFERENCE_PINS)] && $::env(REFERENCE_PINS) ne ""} {
  source $::env(REFERENCE_PINS)
}
foreach file [dict get $setup sdc] {
  read_sdc $file
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $output
puts "mode sdc: wrote $output"
