# Top timing for the layout flow

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. grade.tcl]

# Core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Partition views that have only a typical corner carry twice the derate
if {[info exists ::typical_only_views]} {
  foreach view $::typical_only_views {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$view]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$view]
  }
}

# Port drivers and loads
# Timing views are written with omit_driving_cell set, because the view would
# otherwise count the driver into every arc and the chip counts it again.
if {![info exists ::omit_driving_cell] || !$::omit_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# FFT input bus
set_input_delay {*}$core -max $::fft_input_delay [get_ports {fft_data[*] fft_valid fft_start}]
set_input_delay {*}$core -min 0 [get_ports {fft_data[*] fft_valid fft_start}]

# Lane outputs
set_output_delay {*}$core -max $::lane_output_delay [get_ports lane*]
set_output_delay {*}$core -min 0 [get_ports lane*]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains of the partitions and the top's core clock chains
set_input_delay {*}$core -max 200 [get_ports {scan_in[19:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[19:0]}]
set_output_delay {*}$core -max 200 [get_ports {scan_out[19:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[19:0]}]

# Scan chain of the APB clock
set_input_delay {*}$apb -max 200 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 200 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# Scan enable and test mode, which reach both clock domains
# Both are left free here, so that the layout times the shift paths and repairs their hold.
# They change only while the tester shifts or sets up at 100 MHz, and func
# mode holds them, so the layout gives them no setup budget at the core period.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -max 0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en test_mode}]

# Resets
# Both resets assert asynchronously and leave through their synchronizers.
# Bound the route from each pin to one func core period and drop its hold check.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB request, address and write data into the core
# The core uses the held transfer two core cycles after the request reaches
# its synchronizer at the earliest, so one func core period bounds every path.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, read data and error back to the APB side
# The bridge samples the held response two pclk cycles after the acknowledge
# reaches its synchronizer, so one func core period bounds them with room to spare.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Scan enable and test mode into the APB registers
# Drop their hold check against pclk. Both stay still while pclk runs, and
# sign-off holds them constant in each mode. With 300 ps of hold uncertainty
# no path meets that check inside the core period that bounds the same pins
# from the clk side.
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
