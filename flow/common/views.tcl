# Abstract and timing views of a routed level, one corner a session

source $::env(FLOW_DIR)/common/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $views

# Load this corner's libraries alone. With several loaded, every view gets
# the slow corner's clock-to-output, which hides hold misses at the top.
read_db $build/final.odb
foreach lib $::env($::env(VIEW_LIBS)) {
  read_liberty $lib
}
source $rc_file
read_spef $build/final.spef

# Leave the port drivers out, because the view would count them into every
# arc and the top counts its own drivers again. The parasitics are read
# again after the constraints, whose loads would otherwise be timed wrongly.
set ::clock_tree_built 1
set ::omit_driving_cell 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "views: wrote $views/${top}_$corner.lib"

# The abstract blocks every layer that the level routes on
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  puts "views: wrote $views/$top.lef"
}
