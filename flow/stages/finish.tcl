source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

load_stage eco
set ::clock_tree_built 1
set block [ord::get_db_block]

# fill
# Plain fill cells only, since the decap cells of the kit break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
check_antennas -report_file $build_dir/reports/antenna_final.rpt

# final database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $fill_cells $build_dir/final/$design.v

# final figures
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "finish: %d cells, %.0f um2 of cells, utilization %.1f%%" $cells $cell_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

extract_scenes final
read_sdc $::env(FLOW_SDC)
report_clock_arrivals finish [[$block findBTerm core_clk] getNet]
report_scenes finish

# reg_ack's own hold, against the core_clk budget of the register port's outputs, for correlation with sign-off
set path [lindex [find_timing_paths -path_delay min -to [get_ports reg_ack] -scenes fast] 0]
puts [format "finish: reg_ack hold %.3f ns at the fast corner" [get_property $path slack]]

report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $build_dir/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} > $build_dir/reports/final_hold.rpt
