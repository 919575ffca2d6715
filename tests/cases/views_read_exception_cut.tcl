# the derivative's functional constraints with one capture register left out of the two-cycle read's setup
set view mutarex_ssp_wide_func_137.sdc
set setup [string first "set_multicycle_path -setup" $text]
if {$setup < 0} {
  error "the functional constraints have no setup multicycle path"
}
set head [string range $text 0 [expr {$setup - 1}]]
if {![regsub {\n\s+\[get_cells \{u_buffer_3\.capture_2\[63\][^\n]*\}\]\\} [string range $text $setup end] "" tail]} {
  error "the setup multicycle path names no u_buffer_3.capture_2\[63\]"
}
set text $head$tail
