source flow/$::env(BLOCK)/setup.tcl

set stage $::env(STAGE)
load_stage $stage
# A layout with constraints of its own gives its functional mode's file.
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
source $::env(RC_SETTINGS)
estimate_parasitics -placement

# cells and area
set block [ord::get_db_block]
set cells 0
set buffers 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set report [open $build_dir/reports/$stage.rpt w]
puts $report "stage                    $stage"
puts $report "placed cells             $cells"
puts $report "placed cells, no buffers [expr {$cells - $buffers}]"
puts $report [format "cell area                %.0f um2" $cell_area]
puts $report "macros                   $macros"
puts $report [format "macro area               %.0f um2" $macro_area]
puts $report [format "core area                %.0f um2" $core_area]
puts $report [format "utilization              %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "worst setup slack        %.3f ns (func, slow)" [worst_slack -max]]
puts $report [format "total negative slack     %.3f ns" [total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/${stage}_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build_dir/reports/${stage}_worst_path.rpt

# named paths
proc report_named_path {file title args} {
  set report [open $file a]
  puts $report "== $title\n"
  close $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$args >> $file
}

set paths_report $build_dir/reports/${stage}_paths.rpt
file delete $paths_report
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == output"]
set capture_registers [get_cells u_buffer_*.capture_*]
set drain_registers [get_cells u_packetizer_*.drain_*]
report_named_path $paths_report "SRAM read, macro output to capture register" \
  -through $macro_outputs -to $capture_registers
# Without a transfer register the capture register's word crosses the die to the output register.
set transfer_registers [get_cells -quiet u_packetizer_*.transfer*]
if {[llength $transfer_registers]} {
  report_named_path $paths_report "far transfer, capture register to transfer register" \
    -from $capture_registers -to $transfer_registers
} else {
  report_named_path $paths_report "far read, capture register to output register" \
    -from $capture_registers -to [get_cells u_packetizer_*.out_data*]
}
report_named_path $paths_report "drain, drain register to stall flop" \
  -from $drain_registers -to [get_cells u_parser.u_rate_model.in_ready*]
report_named_path $paths_report "drain, drain register to any rate model register" \
  -from $drain_registers -to [get_cells u_parser.u_rate_model.*]
