# Stage reports

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc vt_of {name} {
  foreach {suffix vt} $::vt_suffixes {
    if {[string match "*$suffix" $name]} {
      return $vt
    }
  }
  return other
}

# Count cells by type and flavour, and sum areas by class
proc cell_summary {} {
  set block [ord::get_db_block]
  set summary [dict create cells 0 taps 0 macros 0 cell_area 0.0 tap_area 0.0 macro_area 0.0]
  set types [dict create]
  set flavours [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [master_area $master]
    if {[$master isBlock]} {
      dict incr summary macros
      dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr summary taps
      dict set summary tap_area [expr {[dict get $summary tap_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict incr summary cells
    dict set summary cell_area [expr {[dict get $summary cell_area] + $area}]
    set vt [vt_of $name]
    set type [regsub {_ASAP7_75t_[A-Z]+$} $name {}]
    dict incr types "$type $vt"
    dict incr flavours $vt
  }
  dict set summary types $types
  dict set summary flavours $flavours
  return $summary
}

# Wires are estimated from the placement unless the caller names the
# parasitics that it has already given the timer
proc report_stage {name {placed 0} {wires ""}} {
  set file $::reports/$name.rpt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set summary [cell_summary]
  set out [open $file w]

  # area and utilization
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set die [$block getDieArea]
  puts $out "== $name: area"
  puts $out [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  puts $out [format "core area %.1f um2" $core_area]
  foreach kind {cell tap macro} {
    puts $out [format "%s area %.1f um2" $kind [dict get $summary ${kind}_area]]
  }
  if {$core_area > 0} {
    set used [expr {[dict get $summary cell_area] + [dict get $summary tap_area] + [dict get $summary macro_area]}]
    puts $out [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]
  }

  # cells by flavour and type
  set cells [dict get $summary cells]
  puts $out "\n== $name: cells"
  puts $out "cells $cells, taps [dict get $summary taps], macros [dict get $summary macros]"
  dict for {vt count} [dict get $summary flavours] {
    puts $out [format "%-6s %6d  %5.1f %%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $out ""
  foreach {key count} [lsort -stride 2 -index 0 [dict get $summary types]] {
    puts $out [format "%-24s %-5s %6d" {*}$key $count]
  }

  # where each unit of the top module lies
  if {$placed} {
    puts $out "\n== $name: units (cells, centre and extent in um)"
    set units [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isBlock]} {
        continue
      }
      set unit [lindex [split [$inst getName] .] 0]
      if {![string match u_* $unit] && ![string match g_* $unit]} {
        set unit top
      }
      set box [$inst getBBox]
      dict lappend units $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    foreach unit [lsort -dictionary [dict keys $units]] {
      set xs {}
      set ys {}
      foreach {x y} [dict get $units $unit] {
        lappend xs $x
        lappend ys $y
      }
      set count [llength $xs]
      set xs [lsort -real $xs]
      set ys [lsort -real $ys]
      set low [expr {$count / 10}]
      set high [expr {$count - 1 - $count / 10}]
      puts $out [format "%-16s %6d  centre (%5.1f, %5.1f)  x %5.1f to %5.1f  y %5.1f to %5.1f" $unit $count \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
        [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
    }
  }

  # timing at the slow corner
  if {$wires eq ""} {
    if {$placed} {
      estimate_parasitics -placement
      set wires "placement wires"
    } else {
      set wires "no wires"
    }
  }
  puts $out "\n== $name: timing, slow corner, $wires"
  puts $out [format "wns %.1f" [sta::worst_slack -max]]
  puts $out [format "tns %.1f" [sta::total_negative_slack -max]]
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set slvt [dict get [dict merge {SLVT 0} [dict get $summary flavours]] SLVT]
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "layout: %s cells %d, SLVT %.1f %%, wns %.1f ps, tns %.1f ps" $name $cells \
    $share [sta::worst_slack -max] [sta::total_negative_slack -max]]
  if {$share > $::slvt_limit} {
    puts [format "layout: WARNING %s has %.1f %% SLVT cells, over the limit of %s %%" $name $share $::slvt_limit]
  }
}

# Setup and hold at each corner of the session
proc report_corners {name} {
  set out [open $::reports/$name.rpt a]
  puts $out "\n== $name: timing by corner (ps)"
  puts $out [format "%-8s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    puts $out $line
    puts "layout: $name $line"
  }
  close $out
}

# mean of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of a clock, without macros and clock gates, which are
# no leaves of the tree
proc register_clock_pins {clock} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
    if {$master in $blocks || [string match ICG* $master]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / max([llength $pins], 1)}]
}

# insertion delay and skew at the registers of each clock and corner
proc report_clock_tree {name} {
  set out [open $::reports/$name.rpt a]
  puts $out "\n== $name: clock tree at the registers (ps)"
  puts $out [format "%-8s %-8s %6s %8s %8s %8s %8s" clock corner sinks min mean max spread]
  set gates 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[string match clkbuf_* [$inst getName]] || [string match clkleaf_* [$inst getName]]} {
      incr buffers
    }
  }
  foreach clock [all_clocks] {
    set sinks [register_clock_pins [get_name $clock]]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set times [lsort -real [lmap pin $sinks {clock_arrival $pin $corner}]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set means([get_name $clock],$corner) $mean
      set line [format "%-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
      puts $out $line
      puts "layout: $name clock $line"
    }
  }
  puts $out "tree buffers $buffers, clock gates $gates"

  # how far each macro's clock pins lead the registers of their clock
  if {[info exists ::macro_clock_pins]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pins [lmap pin $::macro_clock_pins {sta::db_to_sta_pin [$inst findITerm $pin]}]
      set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
      set line [format "%-44s" [$inst getName]]
      foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrival [mean_arrival $pins $corner]
        append line [format "  %s %.1f ps, %.1f ahead" $corner $arrival [expr {$means($clock,$corner) - $arrival}]]
      }
      puts $out $line
      puts "layout: $name macro clock $line"
    }
  }

  # how far each partition's clock pin leads the registers of its clock,
  # which the partition's own tree then takes up
  if {[info exists ::partition_clock_pin]} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
      set iterm [$inst findITerm $::partition_clock_pin]
      if {![[$inst getMaster] isBlock] || $iterm eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      set line [format "%-16s" [$inst getName]]
      foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrival [clock_arrival $pin $corner]
        append line [format "  %s %.1f ps, %.1f ahead" $corner $arrival [expr {$means($clock,$corner) - $arrival}]]
      }
      puts $out $line
      puts "layout: $name partition clock $line"
    }
  }
  close $out
  foreach scene [sta::scenes] {
    foreach kind {-setup -hold} {
      report_clock_skew $kind -scenes [$scene name] -digits 1 >> $::reports/$name.rpt
    }
  }
}

# Hold buffers by the pin that their chain ends on: macro inputs, scan
# inputs of registers, data inputs of registers or gates, output ports
proc report_hold_buffers {name} {
  set block [ord::get_db_block]
  set kinds [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    incr total
    # follow the chain of hold buffers to its end
    set current $inst
    while 1 {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![regexp {^hold[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set current [[lindex $loads 0] getInst]
    }
    if {[llength [$net getBTerms]] > 0} {
      set kind "output port"
    } elseif {[llength $loads] == 0} {
      set kind "no load"
    } else {
      set load [lindex $loads 0]
      set master [[$load getInst] getMaster]
      if {[$master isBlock]} {
        set kind "macro input"
      } elseif {[[$load getMTerm] getName] eq $::scan_data_pin && [regexp $::scan_flop [$master getName]]} {
        set kind "scan input"
      } else {
        set kind "register or gate input"
      }
    }
    dict incr kinds $kind
  }
  set out [open $::reports/$name.rpt a]
  puts $out "\n== $name: hold buffers by the pin their chain ends on"
  puts $out "total $total"
  dict for {kind count} $kinds {
    puts $out [format "%-24s %6d" $kind $count]
  }
  close $out
  puts "layout: $name hold buffers $total, [join [lmap {kind count} $kinds {format {%s %d} $kind $count}] {, }]"
}

# Markers of a router's report, one for each violation. The global router
# writes no report when nothing is crowded, so only there may it be missing.
proc count_markers {report {missing_ok 0}} {
  if {![file exists $report]} {
    if {$missing_ok} {
      return 0
    }
    error "no report $report"
  }
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
