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

proc report_stage {name {placed 0}} {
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
  if {$placed} {
    estimate_parasitics -placement
  }
  puts $out "\n== $name: timing, slow corner, [expr {$placed ? {placement wires} : {no wires}}]"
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
