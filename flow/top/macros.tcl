# Partition placement and the top's logic regions

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {8 * $site_width}]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions by master, lanes in name order from the west
set lanes {}
set distributor ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    trb_lane {
      lappend lanes [list [$inst getName] $inst]
    }
    trb_distributor {
      set distributor $inst
    }
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
if {[llength $lanes] != 4 || $distributor eq ""} {
  error "macros: found [llength $lanes] lanes and [expr {$distributor ne {}}] distributor"
}

# Lanes stand in a row on the grid pitch nearest the planned channel
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_pitch [expr {round(($lane_width + $lane_channel) / $grid) * $grid}]
set lane_boxes {}
foreach entry $lanes {
  set index [llength $lane_boxes]
  set x [expr {[lindex $lane_origin 0] + $index * $lane_pitch}]
  set y [lindex $lane_origin 1]
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation R0
  lappend lane_boxes [list $x $y [expr {$x + $lane_width}] [expr {$y + $lane_height}]]
  puts [format "macros: %s at (%.3f, %.3f)" [lindex $entry 0] $x $y]
}

# distributor under the lane row
set x [lindex $distributor_origin 0]
set y [lindex $distributor_origin 1]
place_macro -macro_name [$distributor getName] -location [list $x $y] -orientation R0
set distributor_top [expr {$y + [microns [[$distributor getMaster] getHeight]]}]
set distributor_east [expr {$x + [microns [[$distributor getMaster] getWidth]] + [lindex $macro_halo 0]}]
puts [format "macros: %s at (%.3f, %.3f)" [$distributor getName] $x $y]

# Each loop filter in the strip under its lane, and each output stage in the
# strip above it, between the lane and the die's north edge
proc add_region {name boxes pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "macros: no cells for region $name"
  }
  puts [format "macros: region %s holds %d cells in %d boxes" $name $count [llength $boxes]]
}

# The lane over the distributor's east end also takes the corner east of the
# distributor into its loop filter region, so that the corner holds logic
set die_top [microns [$die yMax]]
set core_bottom [microns [$core yMin]]
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex $lane_boxes $lane] x_low y_low x_high y_high
  set boxes [list [list $x_low $distributor_top $x_high $y_low]]
  if {$distributor_east > $x_low && $distributor_east < $x_high} {
    lappend boxes [list $distributor_east $core_bottom $x_high $distributor_top]
  }
  set unit "^lane_logic\\\\?\\\[$lane\\\\?\\\]\\."
  add_region "loop_filter_$lane" $boxes "${unit}u_loop_filter\\."
  add_region "output_stage_$lane" [list [list $x_low $y_high $x_high $die_top]] "${unit}u_output_stage\\."
}

# Bridge, register file, reset synchronizers and the core reset register in
# the east tenth, which revision B0 gives up
set control_west [expr {ceil($shrink * [microns [$die xMax]] / $site_width) * $site_width}]
add_region control [list [list $control_west $core_bottom [microns [$core xMax]] [microns [$core yMax]]]] \
  {^(u_apb_bridge|u_regs|u_core_reset_sync|u_apb_reset_sync)\.|^core_rst_n}
