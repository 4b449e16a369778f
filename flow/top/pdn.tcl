# Top power grid

# The kit gives M8 and M9 no resistance, which stops the drop analysis. Set
# the values of the kit's extraction rules, which the database keeps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# supply pins of every cell and partition
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the top's strips, joined to M7 straps over the whole die, and an
# M8 and M9 mesh above them whose M9 straps are the supply pins
# Pairs start with the ground strap, as the partitions' landing pins assume
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_m8_spacing \
  -pitch $mesh_m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
# Space the cuts of the stacks from the rails to the M7 straps, because the
# default V6 cuts stand 34 nm apart where the kit asks for 45 nm
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list $strap_layer M8]
# Space the M8 to M9 cuts, because the default vias break the kit's rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M6 straps across each lane join its M5 supply pins to the M7 straps. The
# default vias between M6 and M7 stand closer than the kit's via spacing.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells trb_lane -starts_with GROUND \
  -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer $lane_landing_layer -width $lane_landing_width \
  -spacing $lane_landing_spacing -pitch $lane_landing_pitch -offset $lane_landing_offset
add_pdn_connect -grid lanes -layers [list M5 $lane_landing_layer]
add_pdn_connect -grid lanes -layers [list $lane_landing_layer $strap_layer] -cut_pitch {0.34 0.08}

# The M7 straps cross the distributor's M6 supply pins
define_pdn_grid -name distributor -voltage_domains CORE -macro -cells trb_distributor \
  -halo {0 0 0 0}
add_pdn_connect -grid distributor -layers [list M6 $strap_layer] -cut_pitch {0.34 0.08}

# partitions whose supply pins the top's straps must cover
set landing_masters {trb_lane trb_distributor}
