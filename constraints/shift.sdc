# core clock, at the scan shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# In test mode the register port flops run on core_clk through the clock mux and both reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds reg_clk low in test mode, so it reaches no register through the clock mux.
set_case_analysis 0 [get_ports reg_clk]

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

# ports, against core_clk with the tester's budget
set core_outside [at_mean_arrival core_clk]
set timed_inputs [get_ports {in_valid in_data[*] in_sof in_eol out*_credit reg_req reg_we reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 20.0 $timed_inputs
set_input_delay {*}$core_outside -min 0.0 $timed_inputs
set timed_outputs [get_ports {in_ready out*_valid out*_data[*] out*_last reg_ack reg_rdata[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 20.0 $timed_outputs
set_output_delay {*}$core_outside -min 0.0 $timed_outputs

# resets
set_input_delay {*}$core_outside -max 20.0 [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {core_rst_n reg_rst_n}]
# In test mode both resets reach every register of their domain directly, asynchronously to the shift clock.
# They change only while the clock is stopped, so the delay is bounded to one shift period without a hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] ;# resets change only while the clock is stopped
