# Lane power grid

# supply pins of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and M5 straps whose pieces under the top's M6 straps
# are the supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# macro M4 rails joined to the straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
  -halo [list {*}$macro_halo {*}$macro_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

# The supply pins: each M5 strap's pieces under the top's M6 landing straps,
# so that the lane's current enters where the top lands on it
proc make_supply_pins {} {
  set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set bands {}
  foreach net {VDD VSS} {
    dict set bands $net [landing_bands $net $::lane_landing_width $::lane_landing_spacing \
      $::lane_landing_pitch $::lane_landing_offset 0 $height]
  }
  make_landing_pins $::strap_layer x $bands
}
