# core clock
# The period is the speed grade's, 7.299 ns at 137 MHz or 6.667 ns at 150 MHz, given as CORE_PERIOD_NS by each
# grade's sign-off configuration and by the flow. The crossing bounds below follow it. Without the variable the
# 137 MHz grade is timed.
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.299
}
if {![string is double -strict $core_period] || $core_period <= 0} { error "CORE_PERIOD_NS is not a period: $core_period" }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Outside test mode the clock mux passes reg_clk and both reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan is off, so the scan muxes and the clock gates' test enables pass no data.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, where
# 64 fF is meant. The capture register beside each output pin keeps the load under it.
set_max_capacitance 0.064 [get_pins u_buffer_*.u_bank_*.u_macro/A_DOUT*]

source /opt/signoff/sdc.tcl

# input stream and credits
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {in_valid in_data[*] in_sof in_eol out*_credit}]
set_input_delay {*}$core_outside -max 2.9 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# output streams
set stream_outputs [get_ports {in_ready out*_valid out*_data[*] out*_last}]
set_output_delay {*}$core_outside -max 3.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# scan ports
set_input_delay {*}$core_outside -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core_outside -max 2.9 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
# The resets are asserted asynchronously and released through a synchronizer of their own domain, so only
# the delay to the synchronizer is bounded, to one period of its clock, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous assertion has no hold check
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n] ;# bound to one reg_clk period
set_false_path -hold -from [get_ports reg_rst_n] ;# asynchronous assertion has no hold check

# register port crossings
# A request is held in the reg_clk capture registers until its acknowledge returns, and the core reads it only
# after the request flag has passed a two-flop synchronizer, so the data paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk] ;# data stable before the synchronized request
# Read data is held in the core until the acknowledge has passed the reg_clk synchronizer, so the same bound holds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk] ;# data stable before the synchronized acknowledge
