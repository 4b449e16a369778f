# Clock tree and repair at the slow and fast corners

source $::env(FLOW_DIR)/common/load.tcl
open_stage 9_dplace {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every signal port a buffer of its own beside its pin, where it meets
# no lone buffer yet, and keep these through repair. Sign-off asks for one
# at each port, and the level above then sees one known pin load and drive.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] == 1 && [regexp $port_buffer_pattern [[[lindex $cells 0] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -location $location \
      -buffer_name portbuf_$name -net_name portnet_$name]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port -location $location \
      -buffer_name portbuf_$name -net_name portnet_$name]
  }
  set_dont_touch [get_cells [get_full_name $buffer]]
  incr port_buffers
}
detailed_placement
puts "cts: $port_buffers ports got a buffer"

# Take the macro clock pins off the clock, because the tree builder would
# otherwise put them on a macro tree of their own, far from the registers
set macro_clocks {}
if {[info exists macro_clock_pins]} {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts: [$inst getName] has no clock pin $pin"
      }
      dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# spare flops off the clock until the tree is built
set spare_clocks [spare_clocks_off]

# build the register tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the clock nets that no gate stops, with the pin that drives each
proc free_tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [sta::find_pin [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::db_to_sta_pin $iterm]
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $::clock_buffers || [$inst getName] in $::leaf_buffers} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    lappend found [list $net $driver]
  }
  return $found
}

# distance in um from a point to the nearest pin of a net
proc pin_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Hang the clock pins of each macro on a buffer of their own beside them,
# first fed from the nearest net of the free tree
set leaves {}
set leaf_buffers {}
dict for {inst pins} $macro_clocks {
  set root [lindex $pins 0 1]
  set port [[lindex [$root getBTerms] 0] getName]
  foreach clock [all_clocks] {
    if {$port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      set clock_name [get_name $clock]
    }
  }

  set sta_pins {}
  set x 0
  set y 0
  foreach entry $pins {
    set iterm [lindex $entry 0]
    $iterm connect $root
    lappend sta_pins [sta::db_to_sta_pin $iterm]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set side [expr {[[$inst getBBox] xMax] / double($dbu) - $x < $x - [[$inst getBBox] xMin] / double($dbu) ? 1 : -1}]
  set x [expr {$x + $side * ([lindex $macro_halo 0] + 1.0)}]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] -load_pins $sta_pins -location [list $x $y] \
    -buffer_name clkleaf_$name -net_name clkleaf_$name]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend leaf_buffers [$buffer getName]

  set nearest [lindex [lsort -real -index 0 [lmap entry [free_tree_nets $root] {
    list [pin_distance [lindex $entry 0] $x $y] [lindex $entry 0]
  }]] 0 1]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $nearest
  lappend leaves [list $inst $buffer $root $x $y $clock_name]
}

# Feed each leaf from the nearby net and by the buffer size at which the
# macro's pins arrive nearest the set advance on the registers. The advance
# is set at the fast corner, where the 50 ps of hold at the macro inputs
# binds. A net far from the macro would carry a long branch that slows the
# whole tree behind it. Every try times the registers and the macro again,
# and a second round sees the other leaves in their places.
foreach round {1 2} {
  foreach leaf $leaves {
    lassign $leaf inst buffer root x y clock_name
    set sta_pins [lmap entry [dict get $macro_clocks $inst] {sta::db_to_sta_pin [lindex $entry 0]}]
    set registers [register_clock_pins $clock_name]
    set target [expr {[mean_arrival $registers $macro_clock_corner] - $macro_clock_advance}]
    set input [$buffer findITerm A]

    set tries {}
    foreach entry [free_tree_nets $root] {
      lassign $entry net driver
      if {$net eq $root} {
        continue
      }
      set lead [expr {$target - [clock_arrival $driver $macro_clock_corner]}]
      set distance [pin_distance $net $x $y]
      if {$lead > 0 && $lead < $macro_clock_reach && $distance < $macro_clock_near} {
        lappend tries [list $distance $net]
      }
    }
    if {[llength $tries] == 0} {
      error "cts: no net of the tree near [$inst getName] arrives early enough"
    }

    set best ""
    foreach try [lrange [lsort -real -index 0 $tries] 0 $macro_clock_tries-1] {
      set net [lindex $try 1]
      $input disconnect
      $input connect $net
      foreach master $macro_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set advance [expr {[mean_arrival $registers $macro_clock_corner] - [mean_arrival $sta_pins $macro_clock_corner]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $sta_pins {get_property $pin slew_max}]]
        set error [expr {abs($advance - $macro_clock_advance)}]
        if {$slew <= $macro_clock_slew && ($best eq "" || $error < [lindex $best 0])} {
          set best [list $error $net $master $advance $slew]
        }
      }
    }
    if {$best eq ""} {
      error "cts: no leaf for [$inst getName] keeps the slew within $macro_clock_slew ps"
    }
    lassign $best error net master advance slew
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts [format "cts: round %d, %s from %s by %s, %.1f ps ahead, slew %.1f ps" $round [$inst getName] \
      [$net getName] $master $advance $slew]
  }
}
foreach leaf $leaves {
  set_dont_touch [sta::find_instance [[lindex $leaf 1] getName]]
}
spare_clocks_on $spare_clocks

# Read the constraints again, now that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup, then hold with its margin at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement

write_def $build/11_cts.def
report_stage 11_cts 1
report_corners 11_cts
report_clock_tree 11_cts
report_hold_buffers 11_cts

# the cell and the tree net of each macro leaf
set out [open $reports/11_cts.rpt a]
puts $out "\n== 11_cts: macro clock leaves"
foreach leaf $leaves {
  lassign $leaf inst buffer
  set line [format "%-44s %-20s from %s" [$inst getName] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
  puts $out $line
  puts "cts: $line"
}
close $out

save_stage 11_cts
