# Macro placement

source $::env(FLOW_DIR)/common/load.tcl
open_stage 3_pins

# A level without macros may still set regions here
if {[file exists $flow/$level/macros.tcl]} {
  source $flow/$level/macros.tcl
}

# rows stop at the halo of each macro
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

report_stage 4_macros
save_stage 4_macros
