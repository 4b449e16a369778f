# Spare check with a spare output wired into logic

# Wire a NAND of group 01 to the D pin of the register nearest to it. Run
# on the routed lane, where the check must fail, with
#   make LEVEL=lane run SCRIPT=tests/cases/spares_output_in_logic.tcl

# Read the database with the check's procedures
source $::env(FLOW_DIR)/common/load.tcl
set spares_procedures_only 1
source [file dirname $flow]/checks/spares.tcl
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build/final.odb"}]
puts "spares case: reading $database"
read_db $database
read_libraries

set block [ord::get_db_block]
set spare [$block findInst spare_01_NAND2x1_0]
if {$spare eq "NULL"} {
  puts "spares case: no spare_01_NAND2x1_0 in $database"
  exit 1
}

# Find the register with a D pin nearest to the spare
lassign [$spare getLocation] spare_x spare_y
set register ""
set nearest 1e12
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "${spare_prefix}_*" [$inst getName]]
      || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set register $inst
  }
}
if {$register eq ""} {
  puts "spares case: no register with a D pin in $database"
  exit 1
}

# Move the register's D onto a new net that the spare drives
set net [odb::dbNet_create $block spare_case_d]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
[$register findITerm D] disconnect
[$register findITerm D] connect $net
set register_name [$register getName]
puts "spares case: spare_01_NAND2x1_0/Y drives $register_name/D"

spare_expect [check_spares $database ""] output "spare_01_NAND2x1_0/Y drives $register_name/D"
