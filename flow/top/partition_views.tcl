# Abstract and timing views of a placed partition

source $::env(FLOW_DIR)/common/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $views

# Load one corner only. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $build/$::env(VIEW_STAGE).odb
foreach lib $::env($::env(VIEW_LIBS)) {
  read_liberty $lib
}

# Leave the port drivers out, because the view would count them into every
# arc and the top counts its own drivers again.
set ::omit_driving_cell 1
read_sdc $::env(SDC_FILE)
source $rc_file
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"

# The abstract blocks every layer that the partition routes on
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "views: wrote $views/$top.lef"
}
