# Metal-only patch, the final layout

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
open_stage 1_patched {slow fast}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Wire the patch's nets: a net routed anew gets the router's wiring, and a
# net that gains a branch keeps its own and takes the branch after it
proc patch_wire {name mode statements} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal merge: no net $name in the patched layout"
  }
  set wire [$net getWire]
  set encoder [odb::new_dbWireEncoder]
  if {$mode eq "append"} {
    if {$wire eq "NULL"} {
      error "metal merge: $name has no wiring to branch from"
    }
    $encoder append $wire
  } else {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $encoder begin [odb::dbWire_create $net]
  }
  foreach statement $statements {
    set layer [$::tech findLayer [lindex $statement 0]]
    $encoder newPath $layer ROUTED
    $encoder addPoint {*}[lindex $statement 1]
    switch [lindex $statement 2] {
      RECT {$encoder addRect {*}[lindex $statement 3]}
      VIA {$encoder addTechVia [$::tech findVia [lindex $statement 3]]}
      "" {}
      default {$encoder addPoint {*}[lindex $statement 2]}
    }
  }
  $encoder end
  incr ::wired
}

set tech [[ord::get_db] getTech]
set wired 0
source $build/2_routes.tcl
puts "metal merge: $wired nets wired"

# Count the router's markers and the wiring faults of the whole layout
set drc_file $reports/metal_drc.rpt
file delete -force $drc_file
detailed_route -check_only -output_drc $drc_file
set markers [count_markers $drc_file]
puts "metal merge: $markers routing markers"
set faults [wiring_faults]
puts "metal merge: $faults wiring faults"

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $build/final.v

# Extract once and time each corner from the same file
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build/final.spef
}

# Count the slew, load and fanout limits that the extracted wires break
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "metal merge: $electrical slew, load and fanout violations"
if {$electrical > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

report_stage metal 1 "extracted wires"
report_spares metal
report_corners metal
set out [open $reports/metal.rpt a]
puts $out "\n== metal: routes"
puts $out "nets of the patch $wired"
puts $out "routing markers $markers"
puts $out "wiring faults $faults"
puts $out "slew, load and fanout violations $electrical"
close $out
foreach scene [sta::scenes] {
  report_checks -path_delay min -scene [$scene name] -group_path_count 5 -digits 1 >> $reports/metal.rpt
}
if {$markers > 0 || $faults > 0 || $electrical > 0} {
  error "metal merge: $markers routing markers, $faults wiring faults and $electrical electrical violations"
}
