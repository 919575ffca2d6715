set_thread_count 1
read_liberty $::env(CELL_LIB_SLOW)

# only the kinds that the spare clusters hold
set spare_cells $::env(SPARE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $spare_cells} { lappend barred $name }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $::env(PATCH)
synthesize -goal area
write_netlist $::env(PATCH_MAPPED)
report_cell_usage
