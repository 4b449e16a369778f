# Clock arrivals of one routed level

source $::env(FLOW_DIR)/common/load.tcl
set out_file $::env(CLOCK_FIGURES)

foreach file [list $build/final.odb $build/final.spef $::env(SDC_FILE)] {
  if {![file isfile $file]} {
    puts "levels: missing input $file"
    exit 1
  }
}

# the routed level at both corners, with its extracted wires
set ::clock_tree_built 1
open_stage final {slow fast}
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# insertion delay at the registers of each clock and corner, in ps
set out [open $out_file w]
puts $out "kind\tname\tmaster\tclock\tcorner\tsinks\tmin\tmean\tmax"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [register_clock_pins $name]
  if {[llength $sinks] == 0} {
    puts "levels: $level has no registers on $name"
    exit 1
  }
  foreach corner {slow fast} {
    set times [lsort -real [lmap pin $sinks {clock_arrival $pin $corner}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "registers\t%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $level $::env(TOP) $name $corner \
      [llength $times] \
      [lindex $times 0] $mean [lindex $times end]]
  }
}

# clock pins of the hardened partitions, where their own trees begin
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match trb_* $master]} {
    continue
  }
  set pin [sta::db_to_sta_pin [$inst findITerm clk]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  foreach corner {slow fast} {
    set arrival [clock_arrival $pin $corner]
    puts $out [format "partition\t%s\t%s\t%s\t%s\t1\t%.2f\t%.2f\t%.2f" [$inst getName] $master $clock $corner \
      $arrival $arrival $arrival]
  }
}
close $out
puts "levels: wrote $out_file"
