source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

load_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_resources
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# global route of the trial clock tree, as the routing stage starts it
set congestion_report $build_dir/reports/trial_congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_report \
  -guide_file $build_dir/reports/trial_guides.txt -verbose
set congested 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set congested [regexp -all {violation type} [read $file]]
  close $file
}
puts "trial: overflow on $congested gcell edges"

estimate_parasitics -global_routing
report_scenes trial
report_checks -path_delay max -scenes slow -format end -group_path_count 20 > $build_dir/reports/trial_setup.rpt
