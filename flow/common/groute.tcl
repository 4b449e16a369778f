# Congestion check of a placed level

source $::env(FLOW_DIR)/common/load.tcl
open_stage 9_dplace
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the placed level once. The router lists every gcell that is short of
# tracks in the congestion report and writes none when no gcell is, so any
# entry fails the check.
set congestion $reports/10_groute_congestion.rpt
file delete -force $congestion
tee -file $reports/10_groute.rpt [list global_route -allow_congestion -congestion_report_file $congestion \
  -guide_file $reports/10_groute.guide -verbose]
if {![file exists $congestion]} {
  close [open $congestion w]
}

set crowded 0
set handle [open $congestion]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr crowded
  }
}
close $handle
puts "groute: $crowded crowded gcells, report in $congestion"
if {$crowded > 0} {
  error "groute: $level does not route without overflow"
}
