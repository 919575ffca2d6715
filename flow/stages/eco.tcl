source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

load_stage route
set ::clock_tree_built 1
source $::env(RC_SETTINGS)
set_dont_use $dont_use_cells
set_routing_resources
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# The port budgets are read after the extraction, so that they take the register at the mean clock arrival of
# the routed wires, as sign-off does, and not the one of a timer without wires.
extract_scenes eco_before
read_sdc $::env(FLOW_SDC)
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

# scan enable leaves
# The scan enable tree is kept out of repair, and its leaves are grouped at global placement, before legalization
# spreads some of their flops by a few hundred um along the pin edges. A leaf buffer whose load on the extracted
# wires comes within 10% of its capacitance limit takes the next size up, since sign-off read two such nets of the
# block at 303 and 319 fF against buf_1's 300 fF.
set file [open $::env(CELL_LIB_SLOW)]
set liberty [read $file]
close $file
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
set upsized 0
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} continue
  set at [string first "cell ($master)" $liberty]
  if {$at < 0 || ![regexp -start $at {pin \(X\)[^:]*?\{[^\}]*?max_capacitance : ([0-9.]+);} $liberty -> limit]} {
    error "eco: no capacitance limit for $master/X in $::env(CELL_LIB_SLOW)"
  }
  set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
  if {$load > 0.9 * $limit} {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] [dict get $larger $master]
    $inst setDoNotTouch 1
    incr upsized
  }
}
puts "eco: $upsized scan enable buffers made larger"

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# macro clock buffers
# Each macro's clock buffer stands beside its bank's clock gate, which can lie a few hundred um from the macro's
# pin edge. In the compact derivative one drove 0.23 pF of wire, and its macro's clock pins saw 0.607 ns against
# the macro's 0.595 ns slew limit. A buffer whose macro pins come within 5% of that limit takes the next size up.
set file [open $::env(SRAM_LIB_SLOW)]
set sram_liberty [read $file]
close $file
set at [string first "pin(A_CLK)" $sram_liberty]
if {$at < 0 || ![regexp -start $at {max_transition\s*:\s*"?([0-9.]+)"?} $sram_liberty -> clock_slew_limit]} {
  error "eco: no slew limit for A_CLK in $::env(SRAM_LIB_SLOW)"
}
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach macro [sram_instances] {
  set driver [[[[lindex $macro 0] findITerm A_CLK] getNet] getFirstOutput]
  set buffer [$driver getInst]
  set master [[$buffer getMaster] getName]
  set slew [worst_load_slew [$driver getNet]]
  if {$slew > 0.95 * $clock_slew_limit && [dict exists $larger $master]} {
    puts [format "eco: %s gives its macro %.3f ns of slew against %.3f ns, made %s" [$buffer getName] $slew \
      $clock_slew_limit [dict get $larger $master]]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    replace_cell [$buffer getName] [dict get $larger $master]
    $buffer setDoNotTouch $held
    incr upsized
  }
}
puts "eco: $upsized macro clock buffers made larger"

# A layout may keep a margin (percent) under each capacitance limit, where sign-off extracts its long nets heavier.
if {[info exists eco_cap_margin]} {
  repair_design -cap_margin $eco_cap_margin
} else {
  repair_design
}
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin 0.1

# cells larger than their paths need
# Earlier repairs sized cells for estimated wires, and many keep far more slack on the extracted ones. Each cell
# above the smallest drive of its kind takes the next smaller size while every path through it keeps 0.35 ns of
# setup and 0.13 ns of hold slack and the slew at each of its loads stays under 0.4 ns. Cells on the clock
# network, under dont_touch, or next to a port, a macro or a cell under dont_touch are left as they are, because
# their nets are held at limits that the routing of the changed nets could cross.
proc worst_pin_slack {cell type} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    set slack [get_property $pin [expr {$type eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc held_neighbour {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} { return 1 }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ([[$neighbour getMaster] isBlock] || [$neighbour isDoNotTouch])} { return 1 }
    }
  }
  return 0
}
report_design_area
set downsized 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive] || $drive == 1} continue
  if {[regexp {^(clock|clkbuf)} $name] || [held_neighbour $inst]} continue
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set setup [worst_pin_slack $name setup]
  set hold [worst_pin_slack $name hold]
  if {$setup eq "" || $setup < 0.35} continue
  set kept $master
  foreach size {8 4 2 1} {
    if {$size >= $drive || [[ord::get_db] findMaster ${kind}_$size] eq "NULL"} continue
    replace_cell $name ${kind}_$size
    set new_setup [worst_pin_slack $name setup]
    set new_hold [worst_pin_slack $name hold]
    if {$new_setup ne "" && $new_setup >= 0.35 && ($new_hold eq "" || $new_hold >= min(0.13, $hold))
        && [worst_load_slew [$output getNet]] <= 0.4} {
      set kept ${kind}_$size
    } else {
      replace_cell $name $kept
      break
    }
  }
  if {$kept ne $master} { incr downsized }
}
report_design_area
puts "eco: $downsized cells made smaller"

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

# capacitance on the new wires
# Routing a net again can lengthen it past what the repair saw: in the wide-ring derivative a writer's register
# drove 189 fF on the routed wires and 310 fF once its net was routed again. The driver of each net over its
# limit, less the layout's margin, takes the next size up, and its nets are routed again. Macros keep their pins.
extract_scenes eco_wires
set margin [expr {[info exists eco_cap_margin] ? $eco_cap_margin / 100.0 : 0.0}]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set before [net_pins]
set limits {}
set upsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> kind drive]} continue
  set output [output_iterm $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set pin_name [[$output getMTerm] getName]
  if {![dict exists $limits [$master getName] $pin_name]} {
    set at [string first "cell ([$master getName])" $liberty]
    set found ""
    if {$at >= 0} {
      regexp -start $at "pin \\($pin_name\\)\[^:\]*?\\{\[^\\}\]*?max_capacitance : (\[0-9.\]+);" $liberty -> found
    }
    dict set limits [$master getName] $pin_name $found
  }
  set limit [dict get $limits [$master getName] $pin_name]
  if {$limit eq ""} continue
  set load [get_property [get_nets -of_objects [sta::db_to_sta_pin $output]] capacitance]
  if {$load <= (1.0 - $margin) * $limit} continue
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster ${kind}_$size] ne "NULL"} {
      puts [format "eco: %s drives %.1f fF against %.0f fF, made %s" [$inst getName] [expr {1000 * $load}] \
        [expr {1000 * $limit}] ${kind}_$size]
      replace_cell [$inst getName] ${kind}_$size
      incr upsized
      break
    }
  }
}
if {$upsized} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict get $placed [$inst getName]] eq [list PLACED [[$inst getMaster] getName]]} {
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
  puts "eco: $upsized drivers made larger for their wires, $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $build_dir/reports/antenna_eco.rpt
}
check_spares eco
save_stage eco

extract_scenes eco
report_clock_arrivals eco $clock_net
report_scenes eco

# reg_ack's own hold, against the core_clk budget of the register port's outputs, for correlation with sign-off
set path [lindex [find_timing_paths -path_delay min -to [get_ports reg_ack] -scenes fast] 0]
puts [format "eco: reg_ack hold %.3f ns at the fast corner" [get_property $path slack]]

report_checks -path_delay max -scenes slow -format end -group_path_count 10 > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 > $build_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_electrical.rpt
