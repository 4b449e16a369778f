# Spare cell groups

proc spare_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Spare instances of the level, with the group that each belongs to
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${::spare_prefix}_(\\d+)_" [$inst getName] -> group]} {
      lappend found [list $inst "${::spare_prefix}_$group"]
    }
  }
  return $found
}

# Boxes in um over which groups are laid. An area is either the box of the
# level's placed registers that match a pattern, or each box of the
# placement regions that match one.
proc spare_areas {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach area $::spare_areas {
    lassign $area kind pattern
    switch $kind {
      registers {
        set x_low 1e9
        set y_low 1e9
        set x_high -1e9
        set y_high -1e9
        set count 0
        foreach inst [$block getInsts] {
          set master [$inst getMaster]
          if {[$master isBlock] || ![$master isSequential] || [regexp $::clock_gate_master [$master getName]]
              || ![string match $pattern [$inst getName]]} {
            continue
          }
          set box [$inst getBBox]
          set x_low [expr {min($x_low, [spare_microns [$box xMin]])}]
          set y_low [expr {min($y_low, [spare_microns [$box yMin]])}]
          set x_high [expr {max($x_high, [spare_microns [$box xMax]])}]
          set y_high [expr {max($y_high, [spare_microns [$box yMax]])}]
          incr count
        }
        if {$count == 0} {
          error "spares: no registers match $pattern"
        }
        lappend boxes [list "registers $pattern" "NULL" $x_low $y_low $x_high $y_high]
      }
      region {
        set count 0
        set regions [lsort -dictionary -index 0 [lmap region [$block getRegions] {list [$region getName] $region}]]
        foreach entry $regions {
          set region [lindex $entry 1]
          if {![string match $pattern [$region getName]]} {
            continue
          }
          foreach box [$region getBoundaries] {
            lappend boxes [list "region [$region getName]" $region [spare_microns [$box xMin]] \
              [spare_microns [$box yMin]] [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
            incr count
          }
        }
        if {$count == 0} {
          error "spares: no region matches $pattern"
        }
      }
      default {
        error "spares: unknown area kind $kind"
      }
    }
  }
  return $boxes
}

# Fewest columns and rows whose cells keep every point of a box within the
# given distance of their centres. A cell of w by h reaches w/2 + h/2.
proc spare_grid {width height distance} {
  set best ""
  for {set columns 1} {$columns <= 64} {incr columns} {
    set left [expr {$distance - $width / (2.0 * $columns)}]
    if {$left <= 0} {
      continue
    }
    set rows [expr {max(1, int(ceil($height / (2.0 * $left) - 1e-9)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  if {$best eq ""} {
    error "spares: no grid reaches $distance um over $width x $height um"
  }
  return $best
}

# Orientation of the row at a height in dbu
proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Lay the group's cells in three rows about its centre, widest first, each
# into the shortest row. The detailed placer then moves them to free sites
# nearby.
proc spare_place_group {cells x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_dbu [spare_dbu $::row_height]
  set site_dbu [spare_dbu $::site_width]
  set middle [expr {[$core yMin] + int(([spare_dbu $y] - [$core yMin]) / $row_dbu) * $row_dbu}]
  set middle [expr {min(max($middle, [$core yMin] + $row_dbu), [$core yMax] - 2 * $row_dbu)}]
  set rows [list {} {} {}]
  set widths {0 0 0}
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set shortest 0
    foreach index {1 2} {
      if {[lindex $widths $index] < [lindex $widths $shortest]} {
        set shortest $index
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $inst]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  foreach row $rows width $widths offset {-1 0 1} {
    set row_y [expr {$middle + $offset * $row_dbu}]
    set left [expr {[spare_dbu $x] - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - $width)}]
    set orient [spare_row_orient $row_y]
    foreach inst $row {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }
}

# Registers of each clock port, as centres in um
proc spare_clock_registers {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp $::clock_gate_master [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set root [clock_root $clock]
    if {$root ne ""} {
      set box [$inst getBBox]
      dict lappend registers $root [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $registers
}

# Clock ports of a group's flops. They run on the level's first clock, but
# the last flops go to each further clock whose registers lie within the
# given distance of the group, one flop a clock.
proc spare_flop_clocks {registers x y distance} {
  set clocks [dict keys $::scan_chains]
  set chosen [lrepeat [spare_flop_count] [lindex $clocks 0]]
  set slot [expr {[llength $chosen] - 1}]
  foreach clock [lrange $clocks 1 end] {
    if {$slot < 1 || ![dict exists $registers $clock]} {
      continue
    }
    foreach point [dict get $registers $clock] {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $distance} {
        lset chosen $slot $clock
        incr slot -1
        break
      }
    }
  }
  return $chosen
}

proc spare_flop_count {} {
  set count 0
  foreach {master number} $::spare_mix {
    if {[regexp $::scan_flop $master]} {
      incr count $number
    }
  }
  return $count
}

# Create every group after global placement. Every input is tied low by the
# group's own tie cell, outputs stay open, and the group's high tie is a
# spare source of a constant one. The flops take the clock at its port and
# the scan enable of their nearest scan flop, and the stitching after this
# puts them into the chains.
proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set reach [expr {$::spare_reach - $::spare_spread}]

  # scan flops with the scan enable net that reaches each, which may be a
  # branch of a buffer tree
  set enables {}
  foreach inst [$block getInsts] {
    if {![regexp $::scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $::scan_enable_pin] getNet]
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      lappend enables [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $net]
    }
  }
  if {[llength $enables] == 0} {
    error "spares: no scan flop has a scan enable"
  }
  set clock_registers [spare_clock_registers]
  set group_index 0
  set created {}
  set tie_nets {}
  foreach area [spare_areas] {
    lassign $area area_name region x_low y_low x_high y_high
    set width [expr {$x_high - $x_low}]
    set height [expr {$y_high - $y_low}]
    lassign [spare_grid $width $height $reach] columns rows
    puts [format "spares: %s, %.1f x %.1f um, %d x %d groups" $area_name $width $height $columns $rows]

    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_low + ($column + 0.5) * $width / $columns}]
        set y [expr {$y_low + ($row + 0.5) * $height / $rows}]
        set group [format "%s_%02d" $::spare_prefix $group_index]
        set flop_clocks [spare_flop_clocks $clock_registers $x $y $reach]

        # Take the scan enable from the nearest scan flop's net, because a
        # far branch or the port's own net would be slowed by the load.
        set nearest 1e9
        foreach entry $enables {
          set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set enable [lindex $entry 2]
          }
        }
        incr group_index

        # tie cells and their nets
        set low [odb::dbInst_create $block [$db findMaster $::spare_tie_low] "${group}_tie_low"]
        set high [odb::dbInst_create $block [$db findMaster $::spare_tie_high] "${group}_tie_high"]
        set low_net [odb::dbNet_create $block "${group}_low"]
        [$low findITerm $::spare_tie_low_pin] connect $low_net
        set members [list $low $high]

        # the mix, inputs tied low
        set flop 0
        foreach {name number} $::spare_mix {
          set master [$db findMaster $name]
          if {$master eq "NULL"} {
            error "spares: no master $name"
          }
          set kind [regsub {_ASAP7_75t_[A-Z]+$} $name {}]
          for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block $master "${group}_${kind}_$copy"]
            lappend members $inst
            if {[regexp $::scan_flop $name]} {
              set port [$block findBTerm [lindex $flop_clocks $flop]]
              if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "spares: no clock port [lindex $flop_clocks $flop]"
              }
              [$inst findITerm CLK] connect [$port getNet]
              [$inst findITerm $::scan_enable_pin] connect $enable
              [$inst findITerm D] connect $low_net
              incr flop
              continue
            }
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $low_net
              }
            }
          }
        }

        if {$region ne "NULL"} {
          foreach inst $members {
            $region addInst $inst
          }
        }
        spare_place_group $members $x $y
        lappend created {*}$members
        lappend tie_nets $low_net
      }
    }
  }
  if {[info exists ::spare_groups] && $group_index != $::spare_groups} {
    error "spares: the grid gives $group_index groups, the plan $::spare_groups"
  }
  global_connect

  # Keep the gates and ties from repair. The flops stay free, because the
  # tree builder, the scan enable's buffer tree and hold repair on the
  # chains all rewire flop pins, and stop on a flop that may not be touched.
  foreach inst $created {
    if {![regexp $::scan_flop [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  set cells [llength $created]
  puts "spares: $group_index groups, $cells cells"
  return $group_index
}

# Hold every spare where the detailed placer put it
proc lock_spares {} {
  set count 0
  foreach entry [spare_instances] {
    [lindex $entry 0] setPlacementStatus LOCKED
    incr count
  }
  puts "spares: $count cells locked in place"
}

# Groups with their centres, cells, area and the farthest register from
# its nearest group, in um
proc report_spares {name} {
  set block [ord::get_db_block]
  set groups [dict create]
  set area 0.0
  foreach entry [spare_instances] {
    lassign $entry inst group
    set box [$inst getBBox]
    dict lappend groups $group [list [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set centres {}
  dict for {group points} $groups {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0] / [llength $points]}]
      set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    lappend centres [list $group $x $y]
  }
  set farthest 0.0
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp $::clock_gate_master [$master getName]]
        || [string match "${::spare_prefix}_*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    incr registers
  }
  set core [$block getCoreArea]
  set core_area [expr {[spare_microns [$core dx]] * [spare_microns [$core dy]]}]
  set out [open $::reports/$name.rpt a]
  puts $out "\n== $name: spares"
  puts $out [format "groups %d, cells %d, area %.2f um2 (%.2f %% of the core)" [dict size $groups] \
    [llength [spare_instances]] $area [expr {100.0 * $area / $core_area}]]
  puts $out [format "registers %d, farthest from a group %.1f um, reach %.1f um" $registers $farthest $::spare_reach]
  foreach centre $centres {
    puts $out [format "%s at (%.2f, %.2f)" {*}$centre]
  }
  close $out
  puts [format "spares: %d groups, farthest register %.1f um from a group" [dict size $groups] $farthest]
  return $farthest
}

# Take the spare flops off the clock while the tree is built, so that they
# don't steer the builder, which balances every sink it is given. Returns
# each clock pin with its clock net.
proc spare_clocks_off {} {
  set taken {}
  foreach entry [spare_instances] {
    set inst [lindex $entry 0]
    if {![regexp $::scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName] has no clock"
    }
    lappend taken [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "spares: [llength $taken] spare flops off the clock while the tree is built"
  return $taken
}

# Hang each spare flop on the nearest leaf net of its clock's finished
# tree, outside every clock gate. free_tree_nets and pin_distance come from
# the clock tree stage.
proc spare_clocks_on {taken} {
  set leaves [dict create]
  set farthest 0.0
  foreach entry $taken {
    lassign $entry iterm root
    set root_name [$root getName]
    if {![dict exists $leaves $root_name]} {
      # Leaf nets of the level's own registers, never one that reaches a
      # macro or a partition, whose clock pins lead the registers on purpose
      set nets {}
      foreach tree [free_tree_nets $root] {
        set net [lindex $tree 0]
        set leaf 0
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$master isBlock]} {
            set leaf 0
            break
          }
          if {[$load isInputSignal] && [$master isSequential] && ![regexp $::clock_gate_master [$master getName]]} {
            set leaf 1
          }
        }
        if {$leaf} {
          lappend nets $net
        }
      }
      if {[llength $nets] == 0} {
        error "spares: the tree of $root_name has no leaf net"
      }
      dict set leaves $root_name $nets
    }
    set box [[$iterm getInst] getBBox]
    set x [spare_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    foreach net [dict get $leaves $root_name] {
      set distance [pin_distance $net $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm connect [lindex $best 1]
    set farthest [expr {max($farthest, [lindex $best 0])}]
  }
  puts [format "spares: %d spare flops on leaf nets of the tree, the farthest %.1f um from a leaf pin" \
    [llength $taken] $farthest]
}
