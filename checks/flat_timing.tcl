# Flat timing across the hierarchy
#
# Times the whole hierarchy flat: each level's netlist and parasitics as the
# sign-off command exported them from its layout (layout/final.v and
# parasitics/CORNER.spef of that level's run), with the top's func
# constraints. Port budgets count from the reference pins that the
# revision's hand-off constraints name: the register nearest the mean clock
# arrival of the top's own registers, as the top's sign-off takes it. A mean
# taken over the flat design would also count the partitions' registers,
# which the top's sign-off and the chip's constraints leave out, and would
# move the ports' budgets by that difference.

set reports $::env(FLAT_REPORTS)
set runs [dict create lane $::env(FLAT_LANE_RUN) distributor $::env(FLAT_DISTRIBUTOR_RUN) top $::env(FLAT_TOP_RUN)]
set handoff_sdc $::env(FLAT_HANDOFF_SDC)
file mkdir $reports
set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_distributor distributor}
set misses {}

proc fail {message} {
  puts "flat timing: $message"
  puts "flat timing: FAIL"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The reference pin of each clock in the hand-off constraints. Every input
# and output delay of a clock must name the same pin.
proc handoff_references {sdc} {
  set found [dict create]
  set channel [open [need $sdc]]
  set count 0
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      continue
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      if {[regexp {^set_input_delay } $line]} {
        close $channel
        fail "an input delay of $clock in $sdc names no reference pin: $line"
      }
      continue
    }
    incr count
    if {[dict exists $found $clock] && [dict get $found $clock] ne $pin} {
      close $channel
      fail "$sdc names two reference pins for $clock: [dict get $found $clock] and $pin"
    }
    dict set found $clock $pin
  }
  close $channel
  if {$count == 0} {
    fail "$sdc names no reference pin"
  }
  return $found
}
set references [handoff_references $handoff_sdc]
dict for {clock pin} $references {
  puts "flat timing: $clock budgets count from $pin, as in $handoff_sdc"
}
foreach clock {clk pclk} {
  if {![dict exists $references $clock]} {
    fail "$handoff_sdc names no reference pin for $clock"
  }
}

# libraries of both corners
define_corners slow fast
foreach {corner variable} {slow FLAT_SLOW_LIBS fast FLAT_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner [need $lib]
  }
}

# every level's netlist from its sign-off run, linked with the hierarchy kept
foreach level {lane distributor top} {
  set netlist [dict get $runs $level]/layout/final.v
  puts "flat timing: reading $netlist"
  read_verilog [need $netlist]
}
if {![link_design -hier -no_black_boxes trb_top]} {
  fail "the netlists do not link, a cell has no library"
}
foreach {instance level} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "the top has no instance $instance"
  }
}
dict for {clock pin} $references {
  if {[get_pins -quiet $pin] eq ""} {
    fail "the flat design has no reference pin $pin"
  }
}

# Parasitics of each corner from the sign-off runs: the top's, and each
# partition's at its instances
proc read_parasitics {} {
  foreach {corner file} {slow SS fast FF} {
    set spef [dict get $::runs top]/parasitics/$file.spef
    puts "flat timing: reading $spef for $corner"
    read_spef -corner $corner [need $spef]
    foreach {instance level} $::partitions {
      set spef [dict get $::runs $level]/parasitics/$file.spef
      puts "flat timing: reading $spef at $instance for $corner"
      read_spef -corner $corner -path $instance [need $spef]
    }
  }
}
read_parasitics

# The top's func constraints, with the routed tree and the hand-off's
# reference pins. The block buffer macros have only a typical view and get
# the doubled derate as in the lane.
set ::clock_tree_built 1
set ::typical_only_views {fakeregfile_128x64}
set ::port_reference_pin(clk) [dict get $references clk]
set ::port_reference_pin(pclk) [dict get $references pclk]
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
  fail "cannot read the annotation report: [lindex $lines 0]"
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
