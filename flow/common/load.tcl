# Shared set-up of the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set flow $::env(FLOW_DIR)
source $flow/common/kit.tcl
source $flow/$level/settings.tcl
source $flow/common/report.tcl

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_file
  set_dont_use $::env(DONT_USE)
}

proc open_stage {name} {
  puts "layout: reading $name"
  read_db $::build/$name.odb
  read_libraries
  read_constraints
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "layout: wrote $::build/$name.odb"
}
