# Metal-only patch, its spares, reach and new paths

source $::env(FLOW_DIR)/common/load.tcl
set ::clock_tree_built 1
open_stage final {slow fast}
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build/final.spef
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the patch's spares and the pins that it moves
set spares {}
set endpoints {}
set in [open $::env(ECO_PATCH)]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign [split $line "\t"] kind name connections function
  if {$kind eq "spare"} {
    lappend spares [list $name $function]
    if {[string match "*SDFH*" $name]} {
      lappend endpoints "$name/D"
    }
  } elseif {$kind eq "move"} {
    lappend endpoints $name
  }
}
close $in

# Each spare's place and its reach: for an input, the nearest other pin
# of the net that it reads, and for the output, the farthest pin that it
# drives, both as Manhattan distances between cell centres
set out [open $reports/patch_spares.tsv w]
puts $out "spare\tx_um\ty_um\tinput_um\toutput_um\tfarthest_load\tfunction"
foreach entry $spares {
  lassign $entry name function
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set input 0
  set output 0
  set load ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set distances {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [centre [$other getInst]] ox oy
      lappend distances [list [expr {(abs($ox - $x) + abs($oy - $y)) / $micron}] \
        "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
    if {[llength $distances] == 0} {
      continue
    }
    set distances [lsort -real -index 0 $distances]
    if {[$iterm isOutputSignal]} {
      lassign [lindex $distances end] output load
    } else {
      set input [tcl::mathfunc::max $input [lindex $distances 0 0]]
    }
  }
  puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $name [expr {$x / $micron}] [expr {$y / $micron}] \
    $input $output $load $function]
}
close $out

# The worst path into each register that the patch feeds, at SS for setup
# and at FF for hold, with its delay from the launching clock pin
set out [open $reports/patch_paths.tsv w]
puts $out "endpoint\tstartpoint\tsetup_delay_ps\tsetup_slack_ps\thold_slack_ps"
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set setup [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -scene fast] 0]
  set start [get_full_name [[$setup startpoint] pin]]
  set delay [expr {([$setup data_arrival_time] - [$setup source_clk_latency]) * 1e12}]
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f" $endpoint $start $delay [expr {[$setup slack] * 1e12}] \
    [expr {[$hold slack] * 1e12}]]
}
close $out
puts "patch report: [llength $spares] spares and [llength $endpoints] endpoints in $reports/patch_*.tsv"
