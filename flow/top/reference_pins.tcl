# Reference pins of the hand-off constraints

source $::env(FLOW_DIR)/common/load.tcl
set output $::env(REFERENCE_PINS)

# Load every corner with the routed parasitics and the func constraints
read_db $build/final.odb
set corners {slow typical fast}
read_corners $corners
source $rc_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# Pick the register whose clock arrives nearest the mean at every corner.
# The chip times every corner from one written pin, and the register nearest
# the slow corner's mean was 18 ps early at the fast corner, which the FFT
# inputs' hold then lost.
set out [open $output w]
puts $out "# Reference pins of the port budgets, written by flow/top/reference_pins.tcl"
foreach clock {clk pclk} {
  set pins [register_clock_pins $clock]
  if {[llength $pins] == 0} {
    error "reference pins: no register on $clock"
  }
  set arrivals [dict create]
  foreach corner $corners {
    set sum 0.0
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      dict set arrivals [get_full_name $pin] $corner $arrival
      set sum [expr {$sum + $arrival}]
    }
    set mean($corner) [expr {$sum / [llength $pins]}]
  }
  set best ""
  dict for {name by_corner} $arrivals {
    set worst 0.0
    foreach corner $corners {
      set worst [expr {max($worst, abs([dict get $by_corner $corner] - $mean($corner)))}]
    }
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $name $worst]
    }
  }
  lassign $best name worst
  set report [list]
  foreach corner $corners {
    lappend report [format "%s %.1f ps against a mean of %.1f" $corner \
      [dict get $arrivals $name $corner] $mean($corner)]
  }
  puts [format "reference pins: %s from %s, at most %.1f ps off the mean (%s), of %d registers" \
    $clock $name $worst [join $report ", "] [llength $pins]]
  puts $out [list set ::port_reference_pin($clock) $name]
}
close $out
puts "reference pins: wrote $output"
