# Revision B0 routes, repair on extracted wires and the final files

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
open_stage 1_outline {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Nets that the outline stage left without wires, and the length of every
# wire that A0 left
set open 0
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [[$net getWire] length]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "b0: $open nets to route, [dict size $lengths] nets keep A0's wires"

# Route them around A0's wires. The global route covers every net, and the
# detailed router keeps the wires that are there and mends what they break.
set congestion $reports/b0_route_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
set crowded [count_markers $congestion 1]
puts "b0: $crowded gcells over capacity"
if {$crowded > 0} {
  error "b0: the global route overflows, so detailed routing would not close"
}
detailed_route -output_drc $reports/b0_route_drc.rpt -verbose 1

# Repair on the extracted wires, hold only where it falls below its floor,
# as the detailed routing stage of A0 does
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners b0_unrepaired
set setup [sta::worst_slack -max -scene slow]
set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -min -scene [$scene name]}]]
if {$setup < $setup_margin || $hold < $hold_floor} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_floor -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $extraction_rules]
}

# fill every gap of the rows, and tie the fillers and new cells to the rails
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count the router's markers on the filled layout
set drc_file $reports/b0_drc.rpt
file delete -force $drc_file
detailed_route -check_only -output_drc $drc_file
set markers [count_markers $drc_file]
puts "b0: $markers routing markers"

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

# A0's nets whose wires the router changed
set rerouted 0
dict for {name length} $lengths {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] length] != $length} {
    incr rerouted
  }
}
puts "b0: $rerouted of A0's [dict size $lengths] routed nets changed"

report_stage b0_route 1 "extracted wires"
report_spares b0_route
report_corners b0_route
report_clock_tree b0_route
report_hold_buffers b0_route
set out [open $reports/b0_route.rpt a]
puts $out "\n== b0_route: routes"
puts $out "gcells over capacity $crowded"
puts $out "nets routed anew $open"
puts $out "A0 nets rerouted $rerouted"
puts $out "routing markers $markers"
close $out
tee -file $reports/b0_route.rpt -append {report_wire_length -summary -detailed_route}
foreach scene [sta::scenes] {
  report_checks -path_delay min -scene [$scene name] -group_path_count 5 -digits 1 >> $reports/b0_route.rpt
}
