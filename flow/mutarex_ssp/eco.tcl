source flow/mutarex_ssp/setup.tcl
define_timing_scenes

load_stage route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_resources
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

extract_scenes eco_before
report_clock_arrivals eco_before $clock_net
report_scenes eco_before

# Every net is recorded with its pins and their places, so that only the nets that the repair touches are routed
# again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [$iterm getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    dict set pins [$net getName] $places
  }
  return $pins
}
set before [net_pins]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# repair on the extracted wires
global_route -start_incremental
balance_clock $clock_net
repair_design
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.1

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq [list PLACED [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched 0
dict for {name places} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/antenna_eco.rpt
check_spares eco
save_stage eco

extract_scenes eco
report_clock_arrivals eco $clock_net
report_scenes eco
report_checks -path_delay max -scenes slow -format end -group_path_count 10 > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 > $build_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt
