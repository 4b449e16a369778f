# Global placement and scan stitching

source $::env(FLOW_DIR)/common/load.tcl
source $flow/common/scan_stitch.tcl
open_stage 7_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# spare groups among the placed logic, their flops then stitched with the rest
insert_spares

stitch_chains $build/8_gplace.chains

# buffer tree of the scan enable, and other nets over their limits
estimate_parasitics -placement
repair_design
set fanout [llength [[[ord::get_db_block] findNet $scan_enable] getITerms]]
puts "gplace: $scan_enable drives $fanout pins"
if {$fanout > $scan_enable_fanout} {
  error "gplace: $scan_enable has no buffer tree"
}

write_def $build/8_gplace.def
write_verilog -remove_cells [list $tap_master] $build/8_gplace.v
report_stage 8_gplace 1
save_stage 8_gplace
