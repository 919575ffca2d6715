source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

load_stage cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_resources

# Several layouts of release 1.2 left one Metal2 edge at a macro pin edge a track over its adjusted capacity,
# with free tracks beside it (GRT-9010) and Metal2 under a fifth used, so Metal2 keeps more of its tracks here.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
file mkdir $build_dir/reports

# global route
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
report_clock_arrivals global_route $clock_net
report_scenes global_route

# repair on the global routes
# Setup repair here also sizes the cells of paths that meet, which took 0.3% more area in one run with no gain
# in the extracted slack, so it runs only when an end misses the margin.
global_route -start_incremental
if {[worst_slack -max -scene slow] < 0.05} {
  repair_timing -setup -setup_margin 0.05
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals global_route $clock_net
report_scenes global_route

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build_dir/reports/antenna_global_route.rpt

# Detailed routing starts only from a global route without overflow. The router writes its congestion report
# only when there is overflow, so an old one is deleted first. Markers of earlier global routes stay in the
# database and go into the report too, so they are cleared as well.
set congestion_report $build_dir/reports/congestion.rpt
file delete $congestion_report
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
set congested 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set congested [regexp -all {violation type} [read $file]]
  close $file
}
puts "route: overflow on $congested gcell edges"
if {$congested} {
  error "route: global route leaves overflow on $congested gcell edges, see $congestion_report"
}

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna_route.rpt
check_spares route
save_stage route

extract_scenes route
report_clock_arrivals route $clock_net
report_scenes route
report_checks -path_delay max -scenes slow -format end -group_path_count 10 > $build_dir/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 > $build_dir/reports/route_hold.rpt
