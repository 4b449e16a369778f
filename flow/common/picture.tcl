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

save_image -resolution 0.15 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
