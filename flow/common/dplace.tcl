# Timing repair and detailed placement

source $::env(FLOW_DIR)/common/load.tcl
open_stage 8_gplace
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
lock_spares
improve_placement
check_placement

write_def $build/9_dplace.def
write_verilog -remove_cells [list $tap_master] $build/9_dplace.v
report_stage 9_dplace 1
report_spares 9_dplace

# Estimate the supply drop with the default activity, each macro at its
# planned power and the grid fed along the straps, which are the supply pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
file delete $reports/9_dplace_ir.rpt
foreach net {VDD VSS} {
  tee -file $reports/9_dplace_ir.rpt -append [list analyze_power_grid -net $net -source_type STRAPS]
}

save_stage 9_dplace
