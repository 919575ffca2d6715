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

# scan ports, with scan_en timed at the functional rate so that shift paths also get hold repair
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 2.9 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
# scan_en has the 40 ns shift period for its setup, which the shift mode checks. Timed here at the functional
# rate, its buffer tree was the worst path and stopped setup repair short of the functional paths.
set_false_path -setup -from [get_ports scan_en]
set_output_delay {*}$core_outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# resets and test mode
set_input_delay {*}$core_outside -max 2.9 [get_ports {core_rst_n test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n test_mode}]
set_input_delay {*}$reg_outside -max 20.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]
# The resets are asserted asynchronously and released through synchronizers, and test_mode is static, so hold
# does not apply. With test_mode free the reset bypass reaches every register, which the shift mode bounds to
# its 40 ns period. Outside test mode core_rst_n reaches only its synchronizer, which keeps the functional bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n test_mode}]
# functional bound to the core reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset_sync.u_sync.u_stage_*/RESET_B]
set_false_path -hold -from [get_ports {core_rst_n test_mode}] ;# asynchronous assertion and a static mode pin
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n] ;# bound to one reg_clk period
set_false_path -hold -from [get_ports reg_rst_n] ;# asynchronous assertion has no hold check

# test mode paths of the register port
# With test_mode free the clock mux also passes core_clk to the register port flops. The reg_* ports reach core_clk
# registers only through that test mode clock, which the shift mode times against the tester's budget. The outputs
# keep the shift mode's hold budget against core_clk, because no stage repairs the shift mode itself, and the
# register port flops reach the outputs about 0.1 ns ahead of the mean core_clk arrival in test mode.
set_false_path -from [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] -to [get_clocks core_clk]
set_output_delay {*}$core_outside -min 0.0 -add_delay [get_ports {reg_ack reg_rdata[*]}]
set_false_path -setup -from [get_clocks core_clk] -to [get_ports {reg_ack reg_rdata[*]}] ;# setup is the shift mode's, at 40 ns

# register port crossings
# A request is held in the reg_clk capture registers until its acknowledge returns, and the core reads it only
# after the request flag has passed a two-flop synchronizer, so the data paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk] ;# data stable before the synchronized request
# Read data is held in the core until the acknowledge has passed the reg_clk synchronizer, so the same bound holds.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk] ;# data stable before the synchronized acknowledge
