# Scan chain stitching by location

# Clock port that a clock pin hangs on, through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin $::clock_through_pins {
      set next [$driver findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL" || $next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one strip of flops: north along its west half, south along its east
# half, in bands that alternate direction, so the chain starts and ends near
# the scan ports on the south edge.
proc strip_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# Take a constant driver off a scan output, with the tie cell or buffers
# that only served it
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $chain_file w]
  puts $out "chain\tposition\tflop"

  # scan flops by clock
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $root]} {
      error "scan stitch: [$inst getName] is clocked by '$root', which has no chains"
    }
    dict lappend groups $root [list $inst {*}[inst_centre $inst]]
  }

  dict for {clock bits} $::scan_chains {
    if {![dict exists $groups $clock]} {
      error "scan stitch: no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [dict get $groups $clock]]
    set count [llength $bits]
    set total [llength $flops]

    # equal strips from west to east, one a chain
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set order [strip_order [lrange $flops $first $last] [expr {5 * $dbu}]]

      # a chain never ends on a synchronizer's first stage
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [matches_any [[lindex $order $end 0] getName] $::scan_not_last]} {
        incr end -1
      }
      set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

      set bit [lindex $bits $chain]
      set scan_in [$block findBTerm "$::scan_in_port\[$bit\]"]
      set scan_out [$block findBTerm "$::scan_out_port\[$bit\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $bit"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::scan_in_port\[$bit\]"]
        $scan_in connect $net
      }
      set position 0
      foreach flop $order {
        set inst [lindex $flop 0]
        puts $out "$bit\t$position\t[$inst getName]"
        incr position
        [$inst findITerm $::scan_data_pin] connect $net
        set output [$inst findITerm $::scan_output_pin]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName].scan_out"]
          $output connect $net
        }
      }
      free_output $scan_out
      $scan_out connect $net
      puts "scan stitch: chain $bit on $clock, [llength $order] flops"
    }
  }
  close $out
}
