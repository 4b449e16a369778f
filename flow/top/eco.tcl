# Top changes on the routed database

# Find the hold cells between each FFT input's port buffer and the
# distributor. The repair before routing put two on most of these inputs,
# which cost 53 ps of setup at the slow corner, where sign-off finds 56 ps
# of hold slack with them in at the fast corner.
set hold_cells_found {}
set touched_nets {}
foreach port [get_ports {fft_data[*] fft_valid fft_start}] {
  set net [[sta::sta_to_db_port $port] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set next [[$buffer findITerm Y] getNet]
  lappend touched_nets $next
  while {1} {
    set loads [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match HB* [[$inst getMaster] getName]]} {
      break
    }
    lappend hold_cells_found [$inst getName]
    set next [[$inst findITerm Y] getNet]
    lappend touched_nets $next
  }
}
puts "eco: [llength $hold_cells_found] hold cells on the FFT inputs"

# Remove them and route the joined nets again. An empty list would strip
# every buffer, so it is never passed.
if {[llength $hold_cells_found] > 0} {
  set net_names [lsort -unique [lmap net $touched_nets {$net getName}]]
  global_route -start_incremental
  remove_buffers {*}$hold_cells_found
  detailed_placement
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/13_drt_eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $extraction_rules -for_timing
  report_corners 13_drt_eco
}
