# two-cycle read of the 512x64 macros
set read_clocks [get_pins u_buffer_*.u_bank_*.u_macro/A_CLK]
set read_data [get_pins u_buffer_*.u_bank_*.u_macro/A_DOUT*]
set captures [get_cells u_buffer_*.capture_*]

# A_DOUT changes only at a read or a write-through, because the kit's behavioural model of the macro core loads its
# output register only then. The design never writes through and never reads a bank on two consecutive edges, as
# a testbench assertion checks, so each capture register takes the data at the second edge after the read.
set_multicycle_path -setup 2 -from $read_clocks -through $read_data -to $captures
set_multicycle_path -hold 1 -from $read_clocks -through $read_data -to $captures ;# hold at the launch edge
