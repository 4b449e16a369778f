# Shared set-up of the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set flow $::env(FLOW_DIR)
source $flow/common/kit.tcl
source $flow/common/landings.tcl
source $flow/$level/settings.tcl
source $flow/common/report.tcl
source $flow/common/spares.tcl

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# libraries of each named corner, under its name
array set corner_libraries {slow LIB_FILES typical LIB_FILES_TYPICAL fast LIB_FILES_FAST}
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env($::corner_libraries($corner)) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_file
  set_dont_use $::env(DONT_USE)
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

proc open_stage {name {corners {}}} {
  puts "layout: reading $name"
  read_db $::build/$name.odb
  if {[llength $corners] > 0} {
    read_corners $corners
  } else {
    read_libraries
  }
  read_constraints
}

# Hold repair, with the level's own hold cells free for it alone
proc repair_hold {args} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold {*}$args
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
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
