# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top {*}$::env(SYNTH_RTL)

# hierarchy and registers
# Modules stay as groups only, with logic optimised across their ports, so
# that cell names carry the unit path at no cost in timing.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set_thread_count $::env(THREADS)

# The constraints source the grade file beside them and the sign-off
# helper. Each read may open one more folder to those read after it, so the
# grade file is read first with the helper's folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_CONSTRAINTS_DIR)/grade.tcl
read_sdc -read_dir $::env(SYNTH_CONSTRAINTS_DIR) $::env(SYNTH_SDC)

# keep every instantiated clock gate
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

puts "synthesis: building $top"
synthesize -stages $out/stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells_by_module.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/1_synth.v
puts "synthesis: wrote $out/1_synth.v"
