current_design mutarex_ssp_wide
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 7.2990 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2200 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name reg_clk -period 40.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 0.2200 reg_clk
set_clock_uncertainty -hold 0.0500 reg_clk
set_propagated_clock [get_clocks {reg_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {core_rst_n}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {core_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[0]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[10]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[11]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[12]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[13]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[14]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[15]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[16]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[17]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[18]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[19]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[1]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[20]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[21]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[22]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[23]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[24]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[25]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[26]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[27]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[28]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[29]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[2]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[30]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[31]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[32]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[33]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[34]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[35]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[36]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[37]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[38]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[39]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[3]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[40]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[41]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[42]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[43]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[44]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[45]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[46]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[47]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[48]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[49]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[4]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[50]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[51]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[52]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[53]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[54]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[55]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[56]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[57]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[58]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[59]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[5]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[60]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[61]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[62]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[63]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[6]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[7]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[8]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[9]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_eol}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_eol}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_sof}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_sof}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_valid}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_credit}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_credit}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_credit}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_credit}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_credit}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_credit}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_credit}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_credit}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_addr[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_req}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_we}]
set_input_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_we}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2.9000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_ready}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {in_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[0]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[10]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[11]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[12]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[13]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[14]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[15]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[16]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[17]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[18]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[19]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[1]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[20]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[21]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[22]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[23]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[24]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[25]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[26]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[27]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[28]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[29]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[2]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[30]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[31]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[3]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[4]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[5]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[6]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[7]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[8]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[9]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_last}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_valid}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out0_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[0]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[10]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[11]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[12]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[13]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[14]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[15]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[16]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[17]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[18]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[19]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[1]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[20]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[21]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[22]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[23]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[24]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[25]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[26]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[27]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[28]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[29]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[2]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[30]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[31]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[3]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[4]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[5]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[6]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[7]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[8]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[9]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_last}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_valid}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out1_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[0]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[10]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[11]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[12]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[13]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[14]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[15]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[16]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[17]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[18]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[19]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[1]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[20]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[21]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[22]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[23]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[24]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[25]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[26]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[27]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[28]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[29]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[2]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[30]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[31]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[3]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[4]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[5]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[6]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[7]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[8]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[9]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_last}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_valid}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out2_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[0]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[10]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[11]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[12]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[13]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[14]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[15]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[16]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[17]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[18]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[19]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[1]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[20]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[21]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[22]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[23]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[24]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[25]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[26]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[27]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[28]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[29]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[2]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[30]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[31]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[3]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[4]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[5]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[6]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[7]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[8]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[9]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_last}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_valid}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {out3_valid}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_ack}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 20.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_reg_port.capture_wdata[20]$_DFFE_PP_/CLK}] [get_ports {reg_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 3.3000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_parser.u_rate_model.room[157]$_DFF_PP0_/CLK}] [get_ports {scan_out[7]}]
set_multicycle_path -hold\
    -from [list [get_pins {u_buffer_0.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_CLK}]]\
    -through [list [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[9]}]]\
    -to [list [get_cells {u_buffer_0.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[9]$_DFF_PP0_}]] 1
set_multicycle_path -setup\
    -from [list [get_pins {u_buffer_0.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_CLK}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_CLK}]]\
    -through [list [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[9]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[0]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[10]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[11]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[12]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[13]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[14]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[15]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[16]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[17]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[18]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[19]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[1]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[20]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[21]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[22]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[23]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[24]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[25]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[26]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[27]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[28]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[29]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[2]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[30]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[31]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[32]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[33]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[34]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[35]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[36]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[37]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[38]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[39]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[3]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[40]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[41]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[42]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[43]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[44]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[45]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[46]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[47]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[48]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[49]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[4]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[50]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[51]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[52]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[53]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[54]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[55]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[56]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[57]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[58]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[59]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[5]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[60]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[61]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[62]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[63]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[6]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[7]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[8]}]\
           [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[9]}]]\
    -to [list [get_cells {u_buffer_0.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_0.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_1.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_2.capture_2[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_0[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_1[9]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[0]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[10]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[11]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[12]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[13]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[14]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[15]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[16]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[17]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[18]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[19]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[1]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[20]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[21]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[22]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[23]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[24]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[25]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[26]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[27]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[28]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[29]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[2]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[30]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[31]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[32]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[33]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[34]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[35]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[36]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[37]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[38]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[39]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[3]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[40]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[41]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[42]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[43]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[44]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[45]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[46]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[47]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[48]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[49]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[4]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[50]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[51]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[52]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[53]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[54]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[55]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[56]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[57]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[58]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[59]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[5]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[60]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[61]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[62]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[63]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[6]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[7]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[8]$_DFF_PP0_}]\
           [get_cells {u_buffer_3.capture_2[9]$_DFF_PP0_}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {reg_clk}] 7.2990
set_max_delay -ignore_clock_latency\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {core_clk}] 7.2990
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 7.2990
set_max_delay -ignore_clock_latency\
    -from [get_ports {reg_rst_n}] 40.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {reg_clk}]
set_false_path -hold\
    -from [get_clocks {reg_clk}]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {reg_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0100 [get_ports {in_ready}]
set_load -pin_load 0.0100 [get_ports {out0_last}]
set_load -pin_load 0.0100 [get_ports {out0_valid}]
set_load -pin_load 0.0100 [get_ports {out1_last}]
set_load -pin_load 0.0100 [get_ports {out1_valid}]
set_load -pin_load 0.0100 [get_ports {out2_last}]
set_load -pin_load 0.0100 [get_ports {out2_valid}]
set_load -pin_load 0.0100 [get_ports {out3_last}]
set_load -pin_load 0.0100 [get_ports {out3_valid}]
set_load -pin_load 0.0100 [get_ports {reg_ack}]
set_load -pin_load 0.0100 [get_ports {out0_data[31]}]
set_load -pin_load 0.0100 [get_ports {out0_data[30]}]
set_load -pin_load 0.0100 [get_ports {out0_data[29]}]
set_load -pin_load 0.0100 [get_ports {out0_data[28]}]
set_load -pin_load 0.0100 [get_ports {out0_data[27]}]
set_load -pin_load 0.0100 [get_ports {out0_data[26]}]
set_load -pin_load 0.0100 [get_ports {out0_data[25]}]
set_load -pin_load 0.0100 [get_ports {out0_data[24]}]
set_load -pin_load 0.0100 [get_ports {out0_data[23]}]
set_load -pin_load 0.0100 [get_ports {out0_data[22]}]
set_load -pin_load 0.0100 [get_ports {out0_data[21]}]
set_load -pin_load 0.0100 [get_ports {out0_data[20]}]
set_load -pin_load 0.0100 [get_ports {out0_data[19]}]
set_load -pin_load 0.0100 [get_ports {out0_data[18]}]
set_load -pin_load 0.0100 [get_ports {out0_data[17]}]
set_load -pin_load 0.0100 [get_ports {out0_data[16]}]
set_load -pin_load 0.0100 [get_ports {out0_data[15]}]
set_load -pin_load 0.0100 [get_ports {out0_data[14]}]
set_load -pin_load 0.0100 [get_ports {out0_data[13]}]
set_load -pin_load 0.0100 [get_ports {out0_data[12]}]
set_load -pin_load 0.0100 [get_ports {out0_data[11]}]
set_load -pin_load 0.0100 [get_ports {out0_data[10]}]
set_load -pin_load 0.0100 [get_ports {out0_data[9]}]
set_load -pin_load 0.0100 [get_ports {out0_data[8]}]
set_load -pin_load 0.0100 [get_ports {out0_data[7]}]
set_load -pin_load 0.0100 [get_ports {out0_data[6]}]
set_load -pin_load 0.0100 [get_ports {out0_data[5]}]
set_load -pin_load 0.0100 [get_ports {out0_data[4]}]
set_load -pin_load 0.0100 [get_ports {out0_data[3]}]
set_load -pin_load 0.0100 [get_ports {out0_data[2]}]
set_load -pin_load 0.0100 [get_ports {out0_data[1]}]
set_load -pin_load 0.0100 [get_ports {out0_data[0]}]
set_load -pin_load 0.0100 [get_ports {out1_data[31]}]
set_load -pin_load 0.0100 [get_ports {out1_data[30]}]
set_load -pin_load 0.0100 [get_ports {out1_data[29]}]
set_load -pin_load 0.0100 [get_ports {out1_data[28]}]
set_load -pin_load 0.0100 [get_ports {out1_data[27]}]
set_load -pin_load 0.0100 [get_ports {out1_data[26]}]
set_load -pin_load 0.0100 [get_ports {out1_data[25]}]
set_load -pin_load 0.0100 [get_ports {out1_data[24]}]
set_load -pin_load 0.0100 [get_ports {out1_data[23]}]
set_load -pin_load 0.0100 [get_ports {out1_data[22]}]
set_load -pin_load 0.0100 [get_ports {out1_data[21]}]
set_load -pin_load 0.0100 [get_ports {out1_data[20]}]
set_load -pin_load 0.0100 [get_ports {out1_data[19]}]
set_load -pin_load 0.0100 [get_ports {out1_data[18]}]
set_load -pin_load 0.0100 [get_ports {out1_data[17]}]
set_load -pin_load 0.0100 [get_ports {out1_data[16]}]
set_load -pin_load 0.0100 [get_ports {out1_data[15]}]
set_load -pin_load 0.0100 [get_ports {out1_data[14]}]
set_load -pin_load 0.0100 [get_ports {out1_data[13]}]
set_load -pin_load 0.0100 [get_ports {out1_data[12]}]
set_load -pin_load 0.0100 [get_ports {out1_data[11]}]
set_load -pin_load 0.0100 [get_ports {out1_data[10]}]
set_load -pin_load 0.0100 [get_ports {out1_data[9]}]
set_load -pin_load 0.0100 [get_ports {out1_data[8]}]
set_load -pin_load 0.0100 [get_ports {out1_data[7]}]
set_load -pin_load 0.0100 [get_ports {out1_data[6]}]
set_load -pin_load 0.0100 [get_ports {out1_data[5]}]
set_load -pin_load 0.0100 [get_ports {out1_data[4]}]
set_load -pin_load 0.0100 [get_ports {out1_data[3]}]
set_load -pin_load 0.0100 [get_ports {out1_data[2]}]
set_load -pin_load 0.0100 [get_ports {out1_data[1]}]
set_load -pin_load 0.0100 [get_ports {out1_data[0]}]
set_load -pin_load 0.0100 [get_ports {out2_data[31]}]
set_load -pin_load 0.0100 [get_ports {out2_data[30]}]
set_load -pin_load 0.0100 [get_ports {out2_data[29]}]
set_load -pin_load 0.0100 [get_ports {out2_data[28]}]
set_load -pin_load 0.0100 [get_ports {out2_data[27]}]
set_load -pin_load 0.0100 [get_ports {out2_data[26]}]
set_load -pin_load 0.0100 [get_ports {out2_data[25]}]
set_load -pin_load 0.0100 [get_ports {out2_data[24]}]
set_load -pin_load 0.0100 [get_ports {out2_data[23]}]
set_load -pin_load 0.0100 [get_ports {out2_data[22]}]
set_load -pin_load 0.0100 [get_ports {out2_data[21]}]
set_load -pin_load 0.0100 [get_ports {out2_data[20]}]
set_load -pin_load 0.0100 [get_ports {out2_data[19]}]
set_load -pin_load 0.0100 [get_ports {out2_data[18]}]
set_load -pin_load 0.0100 [get_ports {out2_data[17]}]
set_load -pin_load 0.0100 [get_ports {out2_data[16]}]
set_load -pin_load 0.0100 [get_ports {out2_data[15]}]
set_load -pin_load 0.0100 [get_ports {out2_data[14]}]
set_load -pin_load 0.0100 [get_ports {out2_data[13]}]
set_load -pin_load 0.0100 [get_ports {out2_data[12]}]
set_load -pin_load 0.0100 [get_ports {out2_data[11]}]
set_load -pin_load 0.0100 [get_ports {out2_data[10]}]
set_load -pin_load 0.0100 [get_ports {out2_data[9]}]
set_load -pin_load 0.0100 [get_ports {out2_data[8]}]
set_load -pin_load 0.0100 [get_ports {out2_data[7]}]
set_load -pin_load 0.0100 [get_ports {out2_data[6]}]
set_load -pin_load 0.0100 [get_ports {out2_data[5]}]
set_load -pin_load 0.0100 [get_ports {out2_data[4]}]
set_load -pin_load 0.0100 [get_ports {out2_data[3]}]
set_load -pin_load 0.0100 [get_ports {out2_data[2]}]
set_load -pin_load 0.0100 [get_ports {out2_data[1]}]
set_load -pin_load 0.0100 [get_ports {out2_data[0]}]
set_load -pin_load 0.0100 [get_ports {out3_data[31]}]
set_load -pin_load 0.0100 [get_ports {out3_data[30]}]
set_load -pin_load 0.0100 [get_ports {out3_data[29]}]
set_load -pin_load 0.0100 [get_ports {out3_data[28]}]
set_load -pin_load 0.0100 [get_ports {out3_data[27]}]
set_load -pin_load 0.0100 [get_ports {out3_data[26]}]
set_load -pin_load 0.0100 [get_ports {out3_data[25]}]
set_load -pin_load 0.0100 [get_ports {out3_data[24]}]
set_load -pin_load 0.0100 [get_ports {out3_data[23]}]
set_load -pin_load 0.0100 [get_ports {out3_data[22]}]
set_load -pin_load 0.0100 [get_ports {out3_data[21]}]
set_load -pin_load 0.0100 [get_ports {out3_data[20]}]
set_load -pin_load 0.0100 [get_ports {out3_data[19]}]
set_load -pin_load 0.0100 [get_ports {out3_data[18]}]
set_load -pin_load 0.0100 [get_ports {out3_data[17]}]
set_load -pin_load 0.0100 [get_ports {out3_data[16]}]
set_load -pin_load 0.0100 [get_ports {out3_data[15]}]
set_load -pin_load 0.0100 [get_ports {out3_data[14]}]
set_load -pin_load 0.0100 [get_ports {out3_data[13]}]
set_load -pin_load 0.0100 [get_ports {out3_data[12]}]
set_load -pin_load 0.0100 [get_ports {out3_data[11]}]
set_load -pin_load 0.0100 [get_ports {out3_data[10]}]
set_load -pin_load 0.0100 [get_ports {out3_data[9]}]
set_load -pin_load 0.0100 [get_ports {out3_data[8]}]
set_load -pin_load 0.0100 [get_ports {out3_data[7]}]
set_load -pin_load 0.0100 [get_ports {out3_data[6]}]
set_load -pin_load 0.0100 [get_ports {out3_data[5]}]
set_load -pin_load 0.0100 [get_ports {out3_data[4]}]
set_load -pin_load 0.0100 [get_ports {out3_data[3]}]
set_load -pin_load 0.0100 [get_ports {out3_data[2]}]
set_load -pin_load 0.0100 [get_ports {out3_data[1]}]
set_load -pin_load 0.0100 [get_ports {out3_data[0]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[31]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[30]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[29]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[28]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[27]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[26]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[25]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[24]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[23]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[22]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[21]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[20]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[19]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[18]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[17]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[16]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[15]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[14]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[13]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[12]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[11]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[10]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[9]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[8]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[7]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[6]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[5]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[4]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[3]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[2]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[1]}]
set_load -pin_load 0.0100 [get_ports {reg_rdata[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_eol}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_sof}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out0_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out1_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out2_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {out3_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_req}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_we}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[63]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[62]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[61]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[60]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[59]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[58]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[57]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[56]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[55]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[54]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[53]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[52]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[51]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[50]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[49]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[48]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[47]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[46]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[45]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[44]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[43]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[42]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[41]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[40]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[39]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[38]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[37]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[36]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[35]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[34]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[33]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[32]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_addr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_pins {u_mbist.running$_DFFE_PP0P_/Q}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_0.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_1.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_0.u_bank_2.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_0.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_1.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_1.u_bank_2.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_0.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_1.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_2.u_bank_2.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_0.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_1.u_macro/A_DOUT[9]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[0]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[10]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[11]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[12]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[13]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[14]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[15]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[16]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[17]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[18]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[19]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[1]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[20]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[21]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[22]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[23]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[24]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[25]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[26]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[27]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[28]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[29]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[2]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[30]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[31]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[32]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[33]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[34]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[35]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[36]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[37]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[38]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[39]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[3]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[40]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[41]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[42]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[43]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[44]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[45]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[46]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[47]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[48]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[49]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[4]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[50]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[51]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[52]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[53]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[54]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[55]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[56]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[57]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[58]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[59]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[5]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[60]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[61]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[62]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[63]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[6]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[7]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[8]}]
set_max_capacitance 0.0640 [get_pins {u_buffer_3.u_bank_2.u_macro/A_DOUT[9]}]
