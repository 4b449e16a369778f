# Lane timing for the layout flow

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. grade.tcl]

# Core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block buffer macros have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
# Timing views are written with omit_driving_cell set, because the view would
# otherwise count the driver into every arc and the top counts it again.
if {![info exists ::omit_driving_cell] || !$::omit_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Bins from the distributor
set_input_delay {*}$outside -max 450 [get_ports {in_data[*] in_valid in_start}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_valid in_start}]

# Reset from the top
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Loop filter
set_input_delay {*}$outside -max 250 [get_ports {timing_word[*]}]
set_input_delay {*}$outside -min 0 [get_ports {timing_word[*]}]
set_output_delay {*}$outside -max 250 [get_ports {ted_value[*] ted_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ted_value[*] ted_valid}]

# Register file
set_input_delay {*}$outside -max 450 [get_ports {cfg_window[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_window[*]}]
set_output_delay {*}$outside -max 450 [get_ports {flag_cut flag_long flag_early}]
set_output_delay {*}$outside -min 0 [get_ports {flag_cut flag_long flag_early}]

# Rotated bins to the output staging
set_output_delay {*}$outside -max 200 [get_ports {out_data[*] out_valid out_start}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*] out_valid out_start}]

# Scan
# The scan enable is left free here, so that the layout times the shift paths and repairs their hold.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
# The enable changes only while the tester shifts at 100 MHz, and func mode
# holds it, so the layout gives it no setup budget at the core period. With
# the func budget, repair at 0.8333 ns spent 900 buffers on the enable's tree.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
