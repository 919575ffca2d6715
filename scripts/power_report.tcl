read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(DATABASE)

# The port budgets of the constraints count from the clock tree's mean arrival once the tree is built.
set parasitics $::env(PARASITICS)
if {$parasitics ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$parasitics eq ""} {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $parasitics
}

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation
report_power -digits 4

if {[info exists ::env(CELL_POWER)] && $::env(CELL_POWER) ne ""} {
  report_power -instances [get_cells *] -digits 6 > $::env(CELL_POWER)
}
