# Placed timing in func mode at the slow corner

source $::env(FLOW_DIR)/common/load.tcl
set stage $::env(TIMING_STAGE)
read_db $build/$stage.odb
read_libraries
read_sdc $::env(FUNC_SDC_FILE)
source $rc_file
estimate_parasitics -placement

set file $reports/${stage}_func.rpt
set out [open $file w]
puts $out "== $stage: func mode, slow corner, placement wires, ideal clocks"
puts $out [format "wns %.1f" [sta::worst_slack -max]]
puts $out [format "tns %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold wns %.1f" [sta::worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 30 -format end >> $file
puts [format "timing: %s func wns %.1f ps, tns %.1f ps, report in %s" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $file]
