# Revision B0 outline on the routed A0 top

source $::env(FLOW_DIR)/common/load.tcl
puts "b0: reading $::env(B0_START)"
read_db $::env(B0_START)
read_libraries
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# New east edge on the site grid, height unchanged
set old_east [$die xMax]
set edge [expr {[$die xMin] + int(floor($shrink * [$die dx] / double($site_dbu) + 1e-9)) * $site_dbu}]
set shift [expr {$edge - $old_east}]
puts "b0: die [microns [$die dx]] x [microns [$die dy]] um, east edge moves from [microns $old_east] to [microns $edge]"

# Room east of the easternmost partition
set room_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set room_west [expr {max($room_west, [[$inst getBBox] xMax])}]
  }
}
if {$room_west >= $edge} {
  error "b0: a partition ends at [microns $room_west], on or beyond the new edge"
}
puts "b0: room for the control logic from x = [microns $room_west] to [microns $edge]"

# Remove the fillers, which the route stage puts back
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "b0: removed $fillers fillers"

# Drop A0's control region, and find the cells beyond the new edge
set control [$block findRegion control]
if {$control ne "NULL"} {
  odb::dbRegion_destroy $control
}
set moving {}
set taps_removed 0
set source_west $old_east
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || [$box xMax] <= $edge} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
    incr taps_removed
    continue
  }
  lappend moving $inst
  set source_west [expr {min($source_west, [$box xMin])}]
}
puts "b0: removed $taps_removed taps beyond the edge, [llength $moving] cells to move"

# Cut the die, the core and the rows at the new edge
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $edge [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $edge [$core yMax]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $edge} {
    continue
  }
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set count [expr {($edge - $x) / $spacing}]
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  }
  incr cut
}
puts "b0: cut $cut rows at the edge"

# Make the routing tracks again for the new die
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $tracks_file

# Move each east pin onto the new edge, same layer, shape and y
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0 || [lindex $shapes 0 3] != $old_east} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x_low y_low x_high y_high
    odb::dbBox_create $bpin $layer [expr {$x_low + $shift}] $y_low [expr {$x_high + $shift}] $y_high
  }
  $bpin setPlacementStatus PLACED
  incr pins
}
puts "b0: moved $pins east pins by [microns $shift] um"

# Build the power grid again on the new outline. The settings are those of
# A0, so west of the new edge the grid comes out as it was.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $flow/top/pdn.tcl
pdngen

# End caps at the new end of every cut row, as the tap stage puts them
set tap [[ord::get_db] findMaster $tap_master]
set caps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] != $edge} {
    continue
  }
  set x [expr {$edge - [$tap getWidth]}]
  set name [regsub {^ROW_} [$row getName] {}]
  set cap [odb::dbInst_create $block $tap "PHY_EDGE_ROW_${name}_Right_$name"]
  $cap setOrient [expr {[$row getOrient] eq "R0" ? "MY" : "R180"}]
  $cap setLocation $x [$box yMin]
  $cap setPlacementStatus LOCKED
  incr caps
}
global_connect
puts "b0: $caps end caps at the new edge"

# Squeeze the moved cells from the old east column into the room, keeping
# their order across it and their rows. The spare groups there move with
# them, free for the legalization and locked again after it.
set scale [expr {double($edge - $room_west) / ($old_east - $source_west)}]
foreach inst $moving {
  set box [$inst getBBox]
  set width [$box dx]
  set centre [expr {$room_west + ([$box xMin] + $width / 2.0 - $source_west) * $scale}]
  set x [expr {round(($centre - $width / 2.0) / $site_dbu) * $site_dbu}]
  set x [expr {min(max($x, $room_west), $edge - $width)}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
}

# Give the control logic a region over the room. A region fences off its
# room, so every cell placed there joins it.
set control_pattern {^(u_apb_bridge|u_regs|u_core_reset_sync|u_apb_reset_sync)\.|^core_rst_n}
set region [odb::dbRegion_create $block control]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $room_west [$core yMin] $edge [$core yMax]
set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $room_west || [regexp $control_pattern [$inst getName]]} {
    if {[$inst getRegion] ne "NULL"} {
      [$inst getRegion] removeInst $inst
    }
    $region addInst $inst
    incr joined
  }
}
puts "b0: region control holds $joined cells"

# Legalize the room alone, with every other cell locked
set unlocked {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq $region} {
    lappend unlocked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lock_spares
check_placement

# Take the wires off every net with a pin in the room or on the edge, or
# with wires past the edge
set touched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    set box [$bterm getBBox]
    if {[$box xMax] == $edge} {
      dict set touched [[$bterm getNet] getName] 1
    }
  }
}
foreach inst $unlocked {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL" && [[$wire getBBox] xMax] > $edge} {
    dict set touched [$net getName] 1
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "b0: took the wires off $cleared nets"

report_stage b0_outline 1
report_spares b0_outline
save_stage 1_outline
write_def $build/1_outline.def
