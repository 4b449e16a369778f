# Lane macro column

# Find the buffer macros and stack them by instance name, bins 0 to 2 in the
# south, against the west edge with equal gaps between them and at the ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 3} {
  error "macros: found [llength $macros] $macro_master, expected 3"
}

set core [$block getCoreArea]
set master [[lindex $macros 0 1] getMaster]
set height [expr {[$master getHeight] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set gap [expr {($core_height - [llength $macros] * $height) / ([llength $macros] + 1)}]

# Origins lie on the M4 track pitch so that the macro pins meet the tracks
set track 0.048
set x [expr {[$core xMin] / double($dbu)}]
set index 0
foreach entry $macros {
  set y [expr {$core_bottom + $gap + $index * ($height + $gap)}]
  set y [expr {round($y / $track) * $track}]
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $macro_orient
  puts [format "macros: %s at (%.3f, %.3f) %s" [lindex $entry 0] $x $y $macro_orient]
  incr index
}

# Keep the cells thin along the pin side of each macro, so that the hold
# buffers of the macro inputs find room next to the pins after the clock tree.
# The strip starts behind the end caps of the rows, which may not lie under it.
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  set x [expr {[$box xMax] / double($dbu) + [lindex $macro_halo 0] + 4 * $site_width}]
  create_blockage -region [list $x [expr {[$box yMin] / double($dbu)}] \
    [expr {$x + [lindex $macro_pin_reserve 0]}] [expr {[$box yMax] / double($dbu)}]] \
    -max_density [lindex $macro_pin_reserve 1]
}
