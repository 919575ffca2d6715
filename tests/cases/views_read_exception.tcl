# the two-cycle read written into the block's functional constraints, as a shared constraint file would give it
set view mutarex_ssp_func_137.sdc
append text {set_multicycle_path -setup 2 -from [get_pins u_buffer_*.u_bank_*.u_macro/A_CLK]\
  -through [get_pins u_buffer_*.u_bank_*.u_macro/A_DOUT*] -to [get_cells u_buffer_*.capture_*]} \n
