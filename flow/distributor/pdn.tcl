# Distributor power grid

# supply pins of every cell
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps, and M6 straps along the strip whose pieces
# under the top's M7 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -spacing $supply_spacing \
  -pitch $supply_pitch -offset $supply_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# The supply pins: each M6 strap's pieces under the top's M7 straps, which
# count from the top's west edge, so that the distributor's current enters
# where the top lands on it
proc make_supply_pins {} {
  set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set bands {}
  foreach net {VDD VSS} {
    dict set bands $net [landing_bands $net $::die_strap_width $::die_strap_spacing \
      $::die_strap_pitch $::die_strap_offset [lindex $::distributor_origin 0] $width]
  }
  make_landing_pins $::supply_layer y $bands
}
