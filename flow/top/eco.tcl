# Top changes on the routed database

# Give the FFT inputs more hold for the flat hierarchy
# The top times the distributor by its timing view, which read the FFT
# inputs' hold up to 19.5 ps better than flat timing of the hierarchy with
# the hand-off's reference pin on the 1.2 GHz layout (fft_data[338]: +18.1 ps
# here, -1.4 ps flat on sign-off's extraction). The repair here holds those
# inputs to a minimum delay of -26 ps, which leaves about 6 ps flat, and the
# constraints' 0 is put back after.
set fft_flat_hold_margin 26
set fft_inputs [get_ports {fft_data[*] fft_valid fft_start}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$fft_flat_hold_margin}] $fft_inputs
repair_routed_timing -setup_margin $setup_margin -hold_margin 0 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $extraction_rules]
set_input_delay {*}[at_mean_arrival clk] -min 0 $fft_inputs
