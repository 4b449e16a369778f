# Detailed route, fill and the final database

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
open_stage 12_grt {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/13_drt_route_drc.rpt -verbose 1

# Repair what the extracted wires still miss. Hold is brought up to its
# floor only at the ends below it, since the margin of the earlier stages
# was there for the step to these wires.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners 13_drt_unrepaired
set setup [sta::worst_slack -max -scene slow]
set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -min -scene [$scene name]}]]
if {$setup < $setup_margin || $hold < $hold_floor} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_floor -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $extraction_rules]
}

# apply the level's own changes to the routed database, if it has any
if {[file exists $flow/$level/eco.tcl]} {
  source $flow/$level/eco.tcl
}

# fill every gap of the rows, and tie the fillers and new cells to the rails
filler_placement $filler_cells
global_connect
check_placement

# Count the router's markers on the filled layout
set drc_file $reports/13_drt_drc.rpt
file delete -force $drc_file
detailed_route -check_only -output_drc $drc_file
set markers [count_markers $drc_file]
puts "drt: $markers routing markers"

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $build/final.v

# Extract once, since the kit has one set of rules, and time each corner
# from the same file
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build/final.spef
}

report_stage 13_drt 1 "extracted wires"
report_spares 13_drt
report_corners 13_drt
report_clock_tree 13_drt
report_hold_buffers 13_drt
set out [open $reports/13_drt.rpt a]
puts $out "\n== 13_drt: routes"
puts $out "routing markers $markers"
close $out
tee -file $reports/13_drt.rpt -append {report_wire_length -summary -detailed_route}
foreach scene [sta::scenes] {
  report_checks -path_delay min -scene [$scene name] -group_path_count 5 -digits 1 >> $reports/13_drt.rpt
}
