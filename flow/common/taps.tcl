# Well taps and end caps

source $::env(FLOW_DIR)/common/load.tcl
open_stage 5_pdn

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
global_connect

report_stage 6_taps
save_stage 6_taps
