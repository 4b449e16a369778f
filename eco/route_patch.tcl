# Metal-only patch, its routes in a scratch layout

# Every other net is special wiring here, so the router can't move it
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH)
set block [ord::get_db_block]
source $::env(LAYOUT_HOOKS)

# Keep every net of the patch to its layers
set routed [lsearch -all -inline -not [lmap net [$block getNets] {
  expr {[$net isSpecial] ? "" : [$net getName]}
}] ""]
keep_net_layers $::env(ECO_LAYERS) [get_nets $routed]
puts "metal route: [llength $routed] nets on $::env(ECO_LAYERS)"

lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -critical_nets_percentage 0 -congestion_report_file $::env(ECO_REPORTS)/metal_route_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_REPORTS)/metal_route_drc.rpt -verbose 1
write_def $::env(ECO_ROUTED)
