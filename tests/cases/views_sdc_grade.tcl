# the 137 MHz functional constraints with core_clk at the 150 MHz grade's period
set view mutarex_ssp_func_137.sdc
if {![regsub {(create_clock -name core_clk -period )7\.2990 } $text {\16.6670 } text]} {
  error "the 137 MHz functional constraints set no core_clk at 7.2990 ns"
}
