# Report of the synthesized netlist

source $::env(FLOW_DIR)/common/load.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints

report_stage 1_synth
