source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

load_stage place
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_resources
set block [ord::get_db_block]

source [flow_file clock_plan.tcl]

# clock gates beside their groups
# The placer leaves a gate where its enable logic pulls it, for some up to 840 um from the registers it clocks,
# so each gate is moved to the centre of its loads' clock pins before the taps are chosen.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set points [lmap iterm [input_iterms [[$inst findITerm GCLK] getNet]] { lrange [$iterm getAvgXY] 1 2 }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}

# a layout's own steps after the move
if {[file exists $flow_dir/gates.tcl]} {
  source $flow_dir/gates.tcl
}
detailed_placement
check_placement
puts "cts: $moved clock gates moved beside their loads"

# sinks to taps
# Clock gates and flops go to separate taps, so that the flops that no gate serves can be delayed to meet the
# gated ones without delaying the gates too.
set clock_net [[$block findBTerm core_clk] getNet]
set tap_loads {}
foreach iterm [input_iterms $clock_net] {
  lassign [inst_centre [$iterm getInst]] x y
  set nearest ""
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $tap
      set best $distance
    }
  }
  set kind [expr {[get_property [sta::db_to_sta_pin $iterm] is_register_clock] ? "flops" : "gates"}]
  dict lappend tap_loads [list $kind {*}$nearest] $iterm
}

# taps and ribs
# The taps and the ribs run at the full clock rate whatever the gates do. Each tap drives a few nearby loads,
# so it is a buf_4, and only the rib drivers, with a millimetre of wire each, are large.
set tap_cell sg13g2_buf_4
set spine_cell sg13g2_buf_16
set branch_loads {}
set tap_nets {}
set count 0
dict for {tap loads} $tap_loads {
  lassign $tap kind rib x y
  set buffer [drive_loads clock_tap_[incr count] $tap_cell $loads [list $x $y]]
  lappend tap_nets [[output_iterm $buffer] getNet]
  dict lappend branch_loads [list $rib $kind] [input_iterm $buffer]
}

set rib_loads {}
dict for {branch loads} $branch_loads {
  lassign $branch rib kind
  if {[regexp {^channel_(\d+)$} $rib -> channel]} {
    set root [list $spine_x [lindex $channels $channel]]
  } else {
    set root [list [dict get $strips [string range $rib 6 end]] $hub_y]
  }
  set driver [drive_loads clock_${rib}_$kind $spine_cell $loads $root]
  dict lappend rib_loads $rib [input_iterm $driver]
}

# Each rib is fed from a driver of its own at the hub, which keeps the long wires off the hub's net.
set rib_inputs {}
dict for {rib loads} $rib_loads {
  lappend rib_inputs [input_iterm [drive_loads clock_$rib $spine_cell $loads [list $spine_x $hub_y]]]
}

# hub and trunk
set spine_reach 1000.0
set hub [drive_loads clock_hub $spine_cell $rib_inputs [list $spine_x $hub_y]]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_point [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [$pin_box yMin]]]
set trunk_stages [expr {int(ceil(abs([lindex $pin_point 1] - $hub_y) / $spine_reach))}]
repeater_run clock_trunk $spine_cell $hub $pin_point $trunk_stages
puts "cts: [llength $tap_nets] taps on [dict size $rib_loads] ribs, $trunk_stages trunk stages"

# macro clock buffers
# Each macro gets a buffer of its own beside its clock gate, left off the gated net while the tree is built, so
# that the macro can be clocked ahead of the flops behind the same gate.
set macro_buffers {}
foreach macro [sram_instances] {
  set inst [lindex $macro 0]
  set clock_pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  set gated_net [[lindex $clock_pins 0] getNet]
  set gate [[$gated_net getFirstOutput] getInst]
  set buffer [drive_loads clock_[$inst getName] $tap_cell $clock_pins [inst_centre $gate]]
  set input [input_iterm $buffer]
  $input disconnect
  lappend macro_buffers $input $gated_net
}

# trees below the gates
# The gated nets and the register port clock need their own trees, which are built only when listed. The tap nets
# are left out. The tree builder put up to five buf_16, inv_16 and inv_8 below a tap of 2 to 20 loads, and
# these 40 cells drew a third of the ungated tree's power, so a tap over the fanout limit is split with buf_4.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
set reg_clock_mux [[lindex [input_iterms [[$block findBTerm reg_clk] getNet]] 0] getInst]
lappend tree_nets [[output_iterm $reg_clock_mux] getNet]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -sink_clustering_size 8 -max_skew 0.1
foreach {input net} $macro_buffers {
  $input connect $net
}
puts "cts: [limit_clock_fanout $clock_net 8 $tap_cell] buffers added on clock nets over the fanout limit"
estimate_parasitics -placement
puts "cts: [size_clock_drivers $clock_net 0.12] buffers of the ungated tree made smaller"

# balance
# Estimates from the placement missed the routed clock arrivals by up to 0.4 ns, and those from global routes by
# under 0.1 ns, so the tree is balanced on a global route.
global_route -allow_congestion
estimate_parasitics -global_routing
balance_clock $clock_net
detailed_placement
global_connect

# timing repair
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
global_route -allow_congestion
estimate_parasitics -global_routing
# Hold into the macros at the slow corner needs the margin. Setup is repaired to 0.3 ns here, since the extracted
# wires later read some paths up to 0.5 ns worse than the global routes, and the ECO stage, where cells are held
# in place, took 0.7% more area for the same repair.
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1
detailed_placement
check_placement

global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_arrivals cts $clock_net
report_scenes cts
report_design_area
check_spares cts
save_stage cts
