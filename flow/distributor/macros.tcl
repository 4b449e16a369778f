# Bit-plane placement regions

# The distributor has no macros. Each plane's input registers (D1) are held
# in a band along the south edge and its output registers (D2) with their
# clock gate in a band along the north edge, both within the span of the
# plane's own pins. The select logic is left free between the bands, where
# the placer draws it towards its plane's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set planes 20

# register behind a port's net, through buffers and inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        return $inst
      }
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set pin [$inst getFirstOutput]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        set pin ""
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set pin $input
          }
        }
      } else {
        continue
      }
      if {$pin ne "" && $pin ne "NULL"} {
        set next [$pin getNet]
      }
    }
    set net $next
  }
  return ""
}

# span and registers of each plane's data pins
set low [dict create]
set high [dict create]
set inputs [dict create]
set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(in|out)_data\[([0-9]+)\]$} [$bterm getName] -> side bit]} {
    continue
  }
  set plane [expr {$bit % $planes}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![dict exists $low $plane] || $x < [dict get $low $plane]} {
    dict set low $plane $x
  }
  if {![dict exists $high $plane] || $x > [dict get $high $plane]} {
    dict set high $plane $x
  }
  set register [port_register $bterm]
  if {$register eq ""} {
    error "plane regions: no register behind [$bterm getName]"
  }
  dict lappend [expr {$side eq "in" ? "inputs" : "outputs"}] $plane $register
}
if {[dict size $low] != $planes} {
  error "plane regions: pins found for [dict size $low] planes, expected $planes"
}

# the clock gate of each plane's output registers
set gates [dict create]
dict for {plane registers} $outputs {
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] ne [[lindex $registers 0] getMaster]} {
      dict set gates $plane [$driver getInst]
    }
  }
}

# Two bands a plane, meeting the neighbours halfway between their pins
set band [expr {round($plane_band_rows * $row_height * $dbu)}]
for {set plane 0} {$plane < $planes} {incr plane} {
  if {$plane == 0} {
    set x_low [$core xMin]
  } else {
    set x_low [expr {([dict get $high [expr {$plane - 1}]] + [dict get $low $plane]) / 2}]
  }
  if {$plane == $planes - 1} {
    set half [expr {([dict get $high $plane] - [dict get $low $plane]) / 62}]
    set x_high [expr {[dict get $high $plane] + $half}]
  } else {
    set x_high [expr {([dict get $high $plane] + [dict get $low [expr {$plane + 1}]]) / 2}]
  }

  set south [odb::dbRegion_create $block "plane_${plane}_input"]
  $south setRegionType INCLUSIVE
  odb::dbBox_create $south $x_low [$core yMin] $x_high [expr {[$core yMin] + $band}]
  foreach register [dict get $inputs $plane] {
    $south addInst $register
  }

  set north [odb::dbRegion_create $block "plane_${plane}_output"]
  $north setRegionType INCLUSIVE
  odb::dbBox_create $north $x_low [expr {[$core yMax] - $band}] $x_high [$core yMax]
  foreach register [dict get $outputs $plane] {
    $north addInst $register
  }
  if {[dict exists $gates $plane]} {
    $north addInst [dict get $gates $plane]
  }
}
puts [format "plane regions: %d planes %.2f um wide, %d input and %d output registers, %d clock gates" \
  $planes [expr {double([dict get $low 1] - [dict get $low 0]) / $dbu}] \
  [llength [concat {*}[dict values $inputs]]] [llength [concat {*}[dict values $outputs]]] [dict size $gates]]
