# ASAP7 kit values

# rows, taps and tracks
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin $row_height
set tap_master TAPCELL_ASAP7_75t_L
set tracks_file $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set rc_file $::env(PLATFORM_DIR)/setRC.tcl

# supply at the slow corner
set supply_voltage 0.63

# threshold flavours by master suffix, and the most SLVT cells in percent
set vt_suffixes {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT}
set slvt_limit 28

# Flops and their scan twins. The twin has only QN, so a chain inverts at
# every stage, and a shift test must expect that inversion.
set scan_plain {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set scan_flop {^SDFHx[1-4]_ASAP7_75t_}
set scan_data_pin SI
set scan_enable_pin SE
set scan_output_pin QN
set scan_enable_fanout 32

# pins that a clock passes through in gates and buffers
set clock_through_pins {CLK A}

# port buffers
set port_buffer BUFx4_ASAP7_75t_L
set port_buffer_pattern {^BUFx}

# clock tree cells of the base flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# extraction rules, one model for every corner
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill with plain fillers only. Decap cells added after routing can break
# the spacing to the wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# spare cells: the tie cells of each group and the clock gates, which are
# no registers
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_low_pin L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set clock_gate_master {^ICG}
