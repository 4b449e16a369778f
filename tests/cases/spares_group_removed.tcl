# Spare check with a spare group removed

# Delete group 05 and its tie net, leaving a gap in the groups. Run on the
# routed lane, where the check must fail, with
#   make LEVEL=lane run SCRIPT=tests/cases/spares_group_removed.tcl

# Read the database with the check's procedures
source $::env(FLOW_DIR)/common/load.tcl
set spares_procedures_only 1
source [file dirname $flow]/checks/spares.tcl
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build/final.odb"}]
puts "spares case: reading $database"
read_db $database
read_libraries

# Delete the group, which dont_touch guards
set block [ord::get_db_block]
set net [$block findNet "${spare_prefix}_05_low"]
if {$net eq "NULL"} {
  puts "spares case: no group ${spare_prefix}_05 in $database"
  exit 1
}
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_05_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net
puts "spares case: removed $removed cells of ${spare_prefix}_05"

spare_expect [check_spares $database ""] group "${spare_prefix}_05 is missing"
