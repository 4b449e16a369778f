# Layout checks of the CI run

source $::env(FLOW_DIR)/common/load.tcl

set failures {}
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "check $name: pass"
    return
  }
  puts "check $name: FAIL, [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  lappend ::failures $name
}

# constraints: every name must match, every endpoint must be timed
puts "checks: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
read_libraries
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set faults {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|ERROR|Error} $line]} {
    lappend faults [string trim $line]
  }
}
verdict sdc_names $faults

tee -quiet -variable setup_messages [list check_setup -verbose -unconstrained_endpoints -no_clock]
set faults {}
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
verdict constrained $faults

# macros: placed, inside the core, apart, in a legal orientation, on the
# site grid and with their pins on the routing tracks
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  set orient [$inst getOrient]
  set symmetric [expr {$orient eq "R0" || ($orient eq "MY" && [$master getSymmetryY]) || ($orient eq "MX" && [$master getSymmetryX]) || ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
  if {!$symmetric} {
    lappend faults "$name has orientation $orient, which its master does not allow"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    lappend faults "$name is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set pattern [$grid getGridPatternY 0]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pattern [$grid getGridPatternX 0]
    }
    if {($centre - [lindex $pattern 0]) % [lindex $pattern 2] != 0} {
      lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros $faults

# supplies: every supply pin on its net, and each net one connected grid
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid and macros: $message"
  }
}

# Cells meet the rails only once legal, so legalize them in this session,
# which saves nothing, before the grid is checked with every cell on it
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net cells: $message"
  }
}
verdict supplies $faults

# the legalized placement, macros and taps included
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults $message
}
verdict placement $faults

if {[llength $failures] > 0} {
  puts "checks: FAIL ([join $failures {, }])"
  exit 1
}
puts "checks: pass"
