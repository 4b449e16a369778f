# Global route, antennas and repair on the routes

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
open_stage 11_cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router lists every gcell that is short of tracks in the congestion
# report and writes none when no gcell is
set congestion $reports/12_grt_congestion.rpt
file delete -force $congestion
tee -file $reports/12_grt_route.rpt [list global_route -allow_congestion -congestion_report_file $congestion -verbose]
puts "grt: [count_markers $congestion 1] gcells over capacity after the first route"

# repair antennas where the kit has rules and a diode
set antennas [check_antennas]
if {$antennas > 0} {
  if {![info exists antenna_diode]} {
    error "grt: $antennas antenna violations and no diode cell to repair them"
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set antennas [check_antennas]
}

# Repair setup and limits on the routes' parasitics, then route the
# changes. Hold is left to the repair on extracted wires after detailed
# routing, because these estimates spread the clock arrivals about twice as
# wide as the routed tree does, and hold repaired on them stays in as
# surplus delay.
estimate_parasitics -global_routing
report_corners 12_grt_unrepaired
global_route -start_incremental
repair_design
if {![info exists route_repair_setup] || $route_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing

write_def $build/12_grt.def
write_guides $reports/12_grt.guide
report_stage 12_grt 1 "global routes"
report_corners 12_grt
report_clock_tree 12_grt
report_hold_buffers 12_grt
set crowded [count_markers $congestion 1]
if {![file exists $congestion]} {
  close [open $congestion w]
}
set out [open $reports/12_grt.rpt a]
puts $out "\n== 12_grt: routes"
puts $out "gcells over capacity $crowded"
puts $out "antenna violations $antennas"
close $out
tee -file $reports/12_grt.rpt -append {report_wire_length -summary -global_route}
save_stage 12_grt

# Detailed routing starts only from routes without overflow and with setup
# nearly met, because it mends neither. Hold is reported here only.
set setup [sta::worst_slack -max -scene slow]
set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {sta::worst_slack -min -scene [$scene name]}]]
puts [format "grt: %d gcells over capacity, setup %.1f ps, hold %.1f ps" $crowded $setup $hold]
if {$crowded > 0 || $setup < $route_setup_floor} {
  error "grt: not ready for detailed routing"
}
