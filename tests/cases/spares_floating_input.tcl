# Spare check with a spare input left floating

# Take input B of a NAND in group 01 off the group's tie net. Run on the
# routed lane, where the check must fail, with
#   make LEVEL=lane run SCRIPT=tests/cases/spares_floating_input.tcl

# Read the database with the check's procedures
source $::env(FLOW_DIR)/common/load.tcl
set spares_procedures_only 1
source [file dirname $flow]/checks/spares.tcl
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build/final.odb"}]
puts "spares case: reading $database"
read_db $database
read_libraries

# Free the pin, which dont_touch guards, then guard it again
set block [ord::get_db_block]
set inst [$block findInst spare_01_NAND2x1_1]
if {$inst eq "NULL"} {
  puts "spares case: no spare_01_NAND2x1_1 in $database"
  exit 1
}
set net [[$inst findITerm B] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "spares case: spare_01_NAND2x1_1/B taken off [$net getName]"

spare_expect [check_spares $database ""] tie "spare_01_NAND2x1_1/B is floating"
