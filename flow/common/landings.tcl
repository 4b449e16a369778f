# Where the top's supply straps land on the partitions
#
# One setting for both levels: the top builds its straps from these values,
# and each partition makes its supply pins of the pieces of its own top
# straps that lie under them. A partition's current then enters its grid at
# every landing, at the top as in its own drop check, and the two levels
# split the drop at the same place.
#
# Each pair of straps starts with its ground strap, as the grid generator
# lays pairs, and the power strap follows one width and one spacing later.
# Centres lie at offset + k x pitch from the lower or left edge named.

# The top's M6 straps across each lane, centres from the lane's south edge
set lane_landing_layer M6
set lane_landing_width 0.288
set lane_landing_spacing 0.096
set lane_landing_pitch 10.8
set lane_landing_offset 4.0

# The top's M7 straps over the whole die, centres from the die's west edge.
# Their pitch and offset put a pair in the west margin and in every channel
# of the lane row.
set die_strap_layer M7
set die_strap_width 0.544
set die_strap_spacing 0.544
set die_strap_pitch 10.688
set die_strap_offset 0.2

# The distributor's lower left corner in the top, on the site and track grids.
# The distributor's pins under the M7 straps follow from it.
set distributor_origin {7.776 2.97}

# Bands of one net's landing straps across a length, as {low high} pairs
# measured from the partition's edge. shift is the partition's edge in the
# coordinates that offset counts from.
proc landing_bands {net width spacing pitch offset shift length} {
  set first [expr {$net eq "VSS" ? $offset : $offset + $width + $spacing}]
  set bands {}
  set k [expr {int(ceil(($shift - $first) / $pitch)) - 1}]
  while {1} {
    set centre [expr {$first + $k * $pitch - $shift}]
    set low [expr {$centre - $width / 2.0}]
    set high [expr {$centre + $width / 2.0}]
    if {$low > $length} {
      break
    }
    if {$low >= 0 && $high <= $length} {
      lappend bands [list $low $high]
    }
    incr k
  }
  return $bands
}

# Supply pins of a partition: for each net, the pieces of its straps on
# layer that lie under the landing bands. across is x when the straps run
# north-south and the bands east-west (a lane's M5 under M6), and y for the
# other way round (the distributor's M6 under M7).
proc make_landing_pins {layer across bands_of} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "landings: no net $net_name"
    }
    # the net's straps on the layer
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $straps] == 0} {
      error "landings: $net_name has no straps on $layer"
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    # The grid generator makes pins of the rail and strap ends on the die's
    # edge. None of them is a landing, so they go.
    set dropped 0
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
      incr dropped
    }
    set pieces 0
    set missed 0
    foreach band [dict get $bands_of $net_name] {
      set low [expr {round([lindex $band 0] * $dbu)}]
      set high [expr {round([lindex $band 1] * $dbu)}]
      set hits 0
      foreach strap $straps {
        lassign $strap x_low y_low x_high y_high
        if {$across eq "x"} {
          # north-south strap, east-west band
          if {$y_low > $low || $y_high < $high} {
            continue
          }
          set box [list $x_low $low $x_high $high]
        } else {
          # east-west strap, north-south band
          if {$x_low > $low || $x_high < $high} {
            continue
          }
          set box [list $low $y_low $high $y_high]
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tech_layer {*}$box
        $pin setPlacementStatus FIRM
        incr pieces
        incr hits
      }
      if {$hits == 0} {
        incr missed
      }
    }
    if {$pieces == 0 || $missed > 0} {
      error "landings: $net_name has $pieces pieces, and $missed bands cross none of its straps"
    }
    puts [format "landings: %s pins are %d pieces of %d %s straps under %d bands, in place of %d edge pins" \
      $net_name $pieces [llength $straps] $layer [llength [dict get $bands_of $net_name]] $dropped]
  }
}

# At the top: every supply pin piece of each partition must lie under a
# strap of its own net on the layer above, which the grid generator then
# joins to it by vias. A partition built with other landing settings than
# the top's fails here.
proc check_landings {masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set misses 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "landings: [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] x0 y0
    foreach net_name {VDD VSS} {
      set mterm [$master findMTerm $net_name]
      if {$mterm eq "NULL"} {
        error "landings: [$master getName] has no pin $net_name"
      }
      set net [$block findNet $net_name]
      set pieces 0
      set covered 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set above [[$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]] getName]
          set x_low [expr {$x0 + [$box xMin]}]
          set y_low [expr {$y0 + [$box yMin]}]
          set x_high [expr {$x0 + [$box xMax]}]
          set y_high [expr {$y0 + [$box yMax]}]
          incr pieces
          set hit 0
          foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
              if {[$wire isVia] || [[$wire getTechLayer] getName] ne $above} {
                continue
              }
              if {[$wire xMin] <= $x_low && [$wire xMax] >= $x_high && \
                  [$wire yMin] <= $y_low && [$wire yMax] >= $y_high} {
                set hit 1
                break
              }
            }
            if {$hit} {
              break
            }
          }
          if {$hit} {
            incr covered
          } elseif {$misses < 10} {
            puts [format "landings: %s %s piece (%.3f %.3f %.3f %.3f) lies under no %s strap" \
              [$inst getName] $net_name [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
              [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] $above]
          }
          if {!$hit} {
            incr misses
          }
        }
      }
      if {$pieces == 0} {
        error "landings: [$inst getName] has no $net_name pin shapes"
      }
      puts [format "landings: %s %s %d of %d pin pieces under the top's straps" \
        [$inst getName] $net_name $covered $pieces]
    }
  }
  if {$misses > 0} {
    error "landings: $misses partition pin pieces lie under no strap of the top"
  }
}
