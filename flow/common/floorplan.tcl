# Floorplan: die, rows and tracks

source $::env(FLOW_DIR)/common/load.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_constraints

# measure the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp $scan_plain $name]} {
    set twin [$db findMaster [regsub $scan_plain $name $scan_twin]]
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}

# Placement adds buffers and upsizes cells, so the outline is sized for the
# area that the placed netlist holds, not the synthesized one
if {![info exists placement_growth]} {
  set placement_growth 1.0
}
set placed_area [expr {($cell_area + $scan_area) * $placement_growth + $macro_area}]

# Taps are counted from the rows, two end caps each and a tap every other
# spacing in the checkerboard, since they are not placed yet
set tap_area [master_area [$db findMaster $tap_master]]
proc tap_count {rows width} {
  return [expr {$rows * (2 + floor($width / (2 * $::tap_distance)))}]
}

# Size the free side for the target utilization. A level whose width is
# given gets its height in whole rows, one that gives its height gets its
# width on the grid of eight sites. The core keeps a margin above and below,
# so that the outer supply rails, which are centred on the row edges, stay
# inside the die.
if {[info exists die_width] && $die_width ne "" && ![info exists die_height]} {
  set width $die_width
  set rows [expr {int(ceil($placed_area / ($utilization * $width * $row_height)))}]
  set rows [expr {int(ceil(($placed_area + [tap_count $rows $width] * $tap_area) / ($utilization * $width * $row_height)))}]
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  puts [format "floorplan: width %.3f um given, height from the utilization" $width]
} else {
  set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
  set core_height [expr {$rows * $row_height}]
  if {[info exists die_width] && $die_width ne ""} {
    set width $die_width
    puts [format "floorplan: die %.3f x %.3f um given" $width $die_height]
  } else {
    set width [expr {$placed_area / ($utilization * $core_height)}]
    set width [expr {($placed_area + [tap_count $rows $width] * $tap_area) / ($utilization * $core_height)}]
    set grid [expr {8 * $site_width}]
    set width [expr {ceil($width / $grid) * $grid}]
  }
}
set core_height [expr {$rows * $row_height}]
set taps [tap_count $rows $width]
puts [format "floorplan: cells %.1f um2, scan twins %.1f, placement growth %.3f, taps %.1f, macros %.1f" \
  $cell_area $scan_area $placement_growth [expr {$taps * $tap_area}] $macro_area]
puts [format "floorplan: planned utilization %.1f %%" \
  [expr {100.0 * ($placed_area + $taps * $tap_area) / ($width * $core_height)}]]
puts [format "floorplan: die %.3f x %.3f um, %d rows" $width $die_height $rows]

initialize_floorplan -site $site -die_area [list 0 0 $width $die_height] \
  -core_area [list 0 $core_margin $width [expr {$core_margin + $core_height}]]
source $tracks_file

# Pass the outline, strap places and ports to the pin planner
set dbu [$block getDbUnitsPerMicron]
set json [open $build/2_floorplan.json w]
puts $json "{"
puts $json [format {  "die": [0, 0, %.3f, %.3f],} $width $die_height]
puts $json [format {  "core": [0, %.3f, %.3f, %.3f],} $core_margin $width [expr {$core_margin + $core_height}]]
if {![info exists pin_layers]} {
  set pin_layers [list north $pin_layer south $pin_layer]
}
set layers {}
dict for {side name} $pin_layers {
  set layer [[$db getTech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lappend layers [format {"%s": {"layer": "%s", "origin": %.4f, "pitch": %.4f, "width": %.4f}} $side $name \
    [expr {[lindex $pattern 0] / double($dbu)}] [expr {[lindex $pattern 2] / double($dbu)}] [expr {[$layer getWidth] / double($dbu)}]]
}
puts $json "  \"edges\": {[join $layers {, }]},"
puts $json "  \"pin_length\": $pin_length, \"pin_clearance\": $pin_clearance,"
puts $json "  \"straps\": {\"layer\": \"$strap_layer\", \"offset\": $strap_offset, \"pitch\": $strap_pitch, \"width\": $strap_width, \"spacing\": $strap_spacing},"
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "\"[$bterm getName]\""
}
puts $json "  \"ports\": \[[join $ports {, }]\]"
puts $json "}"
close $json

report_stage 2_floorplan
save_stage 2_floorplan
