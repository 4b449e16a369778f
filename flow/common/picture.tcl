# Picture of a placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave the supply grid out of the picture, which would hide the cells.
# Nothing of this session is saved.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Keep only the macros and the cells whose names match, without their
# wires, where a picture of those cells alone is asked for
if {[info exists ::env(PICTURE_ONLY)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![info exists ::env(PICTURE_NETS)]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Keep only the wires of the nets named in a file, one a line (its first
# word), where a picture of a patch's wiring is asked for
if {[info exists ::env(PICTURE_NETS)]} {
  set kept {}
  set in [open $::env(PICTURE_NETS)]
  while {[gets $in line] >= 0} {
    set name [lindex [split [string trim $line]] 0]
    if {$name ne ""} {
      dict set kept [string map {\\ {}} $name] 1
    }
  }
  close $in
  set found 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $kept [string map {\\ {}} [$net getName]]]} {
      incr found
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$found != [dict size $kept]} {
    error "picture: $found of the [dict size $kept] nets in $::env(PICTURE_NETS) are in the layout"
  }
  puts "picture: wires of $found nets kept"
}

set resolution 0.15
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
