# Scan flop swap

source $::env(FLOW_DIR)/common/load.tcl
open_stage 6_taps

# Put the scan twin in place of every plain flop, but for the excluded ones
# (reset synchronizers), and tie its enable to the scan enable port. The scan
# input stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  error "scan swap: no net $scan_enable"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp $scan_plain $name]} {
    continue
  }
  if {[matches_any [$inst getName] $scan_exclude]} {
    incr kept
    continue
  }
  set twin [$db findMaster [regsub $scan_plain $name $scan_twin]]
  if {$twin eq "NULL"} {
    error "scan swap: no twin of $name"
  }

  # The twin has more pins, so it replaces the flop under the same name
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${flop_name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  # keep the flop in its placement region
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  [$scan_flop findITerm $scan_enable_pin] connect $enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept excluded"

report_stage 7_scan_swap
save_stage 7_scan_swap
