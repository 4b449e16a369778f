# Flat timing across the hierarchy

set build $::env(FLAT_BUILD)
set reports $::env(FLAT_REPORTS)
# The top of another revision may come from a folder of its own
set top_build $build/top
if {[info exists ::env(FLAT_TOP)] && $::env(FLAT_TOP) ne ""} {
  set top_build $::env(FLAT_TOP)
}
set level_builds [list lane $build/lane distributor $build/distributor top $top_build]
file mkdir $reports
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_distributor distributor}
set misses {}

proc need {path} {
  if {![file isfile $path]} {
    puts "flat timing: missing input $path"
    puts "flat timing: FAIL"
    exit 1
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries of both corners
define_corners slow fast
foreach {corner variable} {slow FLAT_SLOW_LIBS fast FLAT_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner [need $lib]
  }
}

# every level's routed netlist, linked with the hierarchy kept
foreach {level folder} $level_builds {
  puts "flat timing: reading $folder/final.v"
  read_verilog [need $folder/final.v]
}
if {![link_design -hier -no_black_boxes trb_top]} {
  puts "flat timing: the netlists do not link, a cell has no library"
  puts "flat timing: FAIL"
  exit 1
}
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    puts "flat timing: the top has no instance $instance"
    puts "flat timing: FAIL"
    exit 1
  }
}

# Parasitics of the top and of each partition at its instances. The kit has
# one set of extraction rules, so one file serves both corners.
proc read_parasitics {} {
  puts "flat timing: reading $::top_build/final.spef"
  read_spef [need $::top_build/final.spef]
  foreach {instance level} $::partitions {
    puts "flat timing: reading $::build/$level/final.spef at $instance"
    read_spef -path $instance [need $::build/$level/final.spef]
  }
}
read_parasitics

# The top's func constraints, with the routed tree. The block buffer macros
# have only a typical view and get the doubled derate as in the lane.
set ::clock_tree_built 1
set ::typical_only_views {fakeregfile_128x64}
puts "flat timing: reading constraints/top/func.sdc"
read_sdc [need constraints/top/func.sdc]
set_propagated_clock [all_clocks]

# Read the parasitics again, since port loads set after them are timed
# wrongly until then
read_parasitics

# Every driver whose net has loads must have parasitics, or it would be
# timed without its wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  puts "flat timing: cannot read the annotation report: [lindex $lines 0]"
  puts "flat timing: FAIL"
  exit 1
}
set bare {}
foreach line [lrange $lines 1 end] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $pin
  }
}
puts "flat timing: $count drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare] > 0} {
  puts "flat timing: drivers with loads but no parasitics: [lrange $bare 0 9]"
  lappend misses "[llength $bare] nets without parasitics"
}

# setup at the slow corner, hold at the fast corner
set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set hold_tns [sta::total_negative_slack -min -scene fast]
puts "flat timing: setup at slow: wns [format %.1f $setup_wns] ps, tns [format %.1f $setup_tns] ps"
puts "flat timing: hold at fast: wns [format %.1f $hold_wns] ps, tns [format %.1f $hold_tns] ps"
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  lappend misses "no path is timed"
}
if {$setup_wns < 0} {
  lappend misses "setup at slow [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend misses "hold at fast [format %.1f $hold_wns] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold_fast.rpt

# worst paths into and out of each partition
set boundary $reports/boundaries.rpt
file delete -force $boundary
puts [format "flat timing: %-14s %-4s %-6s %9s  %s" partition side check "slack ps" "path"]
foreach {instance level} $partitions {
  foreach side {in out} {
    set direction [expr {$side eq "in" ? "input" : "output"}]
    set pins [get_pins -quiet $instance/* -filter "direction == $direction"]
    foreach {check delay corner} {setup max slow hold min fast} {
      set ends [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts [format "flat timing: %-14s %-4s %-6s %9s  %s" $instance $side $check "-" "no constrained path"]
        continue
      }
      set end [lindex $ends 0]
      set slack [ps [$end slack]]
      puts [format "flat timing: %-14s %-4s %-6s %9s  %s to %s" $instance $side $check $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      report_checks -through $pins -path_delay $delay -scenes $corner -group_path_count 1 -digits 1 >> $boundary
    }
  }
}
puts "flat timing: reports in $reports"

if {[llength $misses] > 0} {
  puts "flat timing: FAIL ([join $misses {, }])"
  exit 1
}
puts "flat timing: PASS"
