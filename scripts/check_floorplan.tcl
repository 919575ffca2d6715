# The outlines are frozen, so the utilization follows from the cells. The tree and repair still add cells after
# placement, so a stage before the final one can only be held to the upper bound. Each layout has its outline
# and utilization window, and shares the rest.
set layout_targets {
  mutarex_ssp {
    die {0 0 2211.84 1474.20}
    core {11.52 7.56 2200.32 1466.64}
    utilization_min 0.525
    utilization_max 0.535
    macro_displays {
      west {0 0 1 2 2 3}
      east {0 1 1 2 3 3}
    }
  }
  mutarex_ssp_compact {
    die {0 0 2004.48 1334.34}
    core {11.52 7.56 1992.96 1326.78}
    utilization_min 0.645
    utilization_max 0.655
    macro_displays {
      west {0 0 0 2 2 2}
      east {1 1 1 3 3 3}
    }
  }
  mutarex_ssp_wide {
    die {0 0 2624.64 1750.14}
    core {11.52 7.56 2613.12 1742.58}
    utilization_min 0.525
    utilization_max 0.535
    macro_displays {
      west {0 0 0 2 2 2}
      east {1 1 1 3 3 3}
    }
  }
}
set targets {
  aspect 1.5
  aspect_tolerance 0.005
  macro_count 12
  halo 10.0
  north_margin 10.0
  south_margin 10.0
  back_gap 30.0
  centre_channel 80.0
  gap_tolerance 1.0
  strip_tolerance 7.2
  top_signal_layer Metal5
  grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
  taps_north {VDD VSS VDD VSS VDD}
  taps_south {VSS VDD VSS VDD VSS}
  chains 8
  chain_spread 1
  spare_reach 200.0
  spare_spread 40.0
  tie_fanout 8
  revision_gap 1.44
}

set failures {}
set passed 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    lappend ::failures [uplevel 1 [list subst $message]]
  }
}

proc target {name} { dict get $::targets $name }

# The final utilization window can be judged apart from the rest (FLOORPLAN_PART window or rest), so that an
# open miss of the window leaves every other item of the check to fail.
set part [expr {[info exists ::env(FLOORPLAN_PART)] ? $::env(FLOORPLAN_PART) : "all"}]
if {$part ni {all window rest}} {
  puts "check_floorplan: cannot run: FLOORPLAN_PART is $part, not all, window or rest"
  exit 2
}

# Next scan steps after a net: the flops whose SCD it reaches and the scan_out ports, through buffers, delay
# cells and the inverter pairs of timing repair, each with the count of inversions on the way.
proc chain_next {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        set step [string match sg13g2_inv_* $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}


proc run_checks {} {
  global targets layout_targets
  foreach name {TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW BUILD DEF STAGE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  if {![file readable $::env(DEF)]} { error "cannot read $::env(DEF)" }
  if {![info exists ::env(BLOCK)] || ![dict exists $layout_targets $::env(BLOCK)]} {
    error "BLOCK names no layout with targets: [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : {unset}}]"
  }
  set targets [dict merge $targets [dict get $layout_targets $::env(BLOCK)]]
  source flow/$::env(BLOCK)/setup.tcl
  read_def $::env(DEF)

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_top [microns [$core yMax]]

  # flow settings
  check {abs($macro_halo - [target halo]) < 1e-6} {flow macro halo is $macro_halo um, not [target halo]}
  lassign [split $signal_layers -] bottom_layer top_layer
  check {[[$tech findLayer $top_layer] getRoutingLevel] <= [[$tech findLayer [target top_signal_layer]] getRoutingLevel]} \
    {flow signal layers $signal_layers reach above [target top_signal_layer]}
  check {[[$tech findLayer $bottom_layer] getRoutingLevel] >= 1} {flow signal layers $signal_layers start below Metal1}

  # outline
  set die_found [lmap corner {xMin yMin xMax yMax} { format %.2f [microns [$die $corner]] }]
  set core_found [lmap corner {xMin yMin xMax yMax} { format %.2f [microns [$core $corner]] }]
  check {$die_found eq [lmap value [target die] { format %.2f $value }]} {die is {$die_found}, not {[target die]}}
  check {$core_found eq [lmap value [target core] { format %.2f $value }]} {core is {$core_found}, not {[target core]}}
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  set core_aspect_found [expr {double([$core dx]) / [$core dy]}]
  check {abs($die_aspect / [target aspect] - 1) <= [target aspect_tolerance]} \
    {die aspect is [format %.4f $die_aspect], not 3:2}
  check {abs($core_aspect_found / [target aspect] - 1) <= [target aspect_tolerance]} \
    {core aspect is [format %.4f $core_aspect_found], not 3:2}

  # utilization, and no cell inside a halo
  set cell_area 0.0
  set macro_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      lappend macros $inst
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
      lappend cells $inst
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {$::env(STAGE) eq "final" && $::part eq "rest"} {
    puts "utilization window: judged by the check's window part"
  } elseif {$::env(STAGE) eq "final"} {
    check {$utilization >= [target utilization_min] && $utilization <= [target utilization_max]} \
      {final utilization is [format %.2f [expr {100 * $utilization}]]%, outside\
        [format %.1f [expr {100 * [target utilization_min]}]] to [format %.1f [expr {100 * [target utilization_max]}]]%}
  } else {
    check {$utilization <= [target utilization_max]} \
      {utilization is [format %.2f [expr {100 * $utilization}]]% at $::env(STAGE), over the final\
        [format %.1f [expr {100 * [target utilization_max]}]]% already}
  }
  puts [format "utilization %.2f%% at %s (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilization}] $::env(STAGE) $cell_area $macro_area]
  if {$::part eq "window"} return

  # macros
  check {[llength $macros] == [target macro_count]} {[llength $macros] macros, not [target macro_count]}
  set halo [dbu [target halo]]
  set keepouts {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} {macro $name is off the manufacturing grid}
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
      {macro $name lies outside the core}
    check {[$inst isFixed]} {macro $name is not fixed}
    set keepout [$inst getHalo]
    check {$keepout ne "NULL" && [$keepout xMin] >= $halo && [$keepout yMin] >= $halo && [$keepout xMax] >= $halo && [$keepout yMax] >= $halo} \
      {macro $name has no halo of [target halo] um}
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $name]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2 name
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend ::failures "row [$row getName] reaches into the halo of $name"
      }
    }
  }

  # Cells are held to the halos once they are legalized, which global placement alone does not do.
  set row_heights [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
  set legal [expr {[llength $cells] > 0}]
  foreach inst $cells {
    if {[lsearch -sorted -integer $row_heights [lindex [$inst getLocation] 1]] < 0} { set legal 0; break }
  }
  if {$legal} {
    set intruders 0
    foreach inst $cells {
      set box [$inst getBBox]
      foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2 name
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          if {[incr intruders] <= 3} { lappend ::failures "cell [$inst getName] lies in the halo of $name" }
        }
      }
    }
    check {$intruders == 0} {$intruders cells lie in macro halos}
  } else {
    puts "cells are not legalized, so only the rows are held to the halos"
  }

  # The logic channels share the height that the macros, margins and back gaps leave.
  set macro_height [microns [[[lindex $macros 0] getBBox] getDY]]
  set logic_channel [expr {([microns [$core dy]] - [target north_margin] - [target south_margin] - 6 * $macro_height - 2 * [target back_gap]) / 3}]
  check {$logic_channel >= 4 * [target halo]} {logic channels of [format %.1f $logic_channel] um leave no room beside the halos}

  # columns, rows, orientation and display order
  set columns [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
  check {[llength $columns] == 2} {macros stand in [llength $columns] columns, not 2}
  if {[llength $columns] == 2} {
    lassign $columns west east
    set macro_width [[[lindex $macros 0] getBBox] getDX]
    check {abs([microns [expr {$east - $west - $macro_width}]] - [target centre_channel]) <= [target gap_tolerance]} \
      {centre channel is [format %.2f [microns [expr {$east - $west - $macro_width}]]] um}
    set west_strip [microns [expr {$west - [$core xMin]}]]
    set east_strip [microns [expr {[$core xMax] - $east - $macro_width}]]
    # The west column stands on the global routing grid, so the strips may differ by up to one gcell.
    check {abs($west_strip - $east_strip) <= [target strip_tolerance]} {strips differ: west [format %.1f $west_strip] um, east [format %.1f $east_strip] um}
    foreach column {west east} x [list $west $east] {
      set stack [lsort -integer -decreasing -index 0 [lmap inst $macros {
        if {[[$inst getBBox] xMin] != $x} continue
        list [[$inst getBBox] yMax] $inst
      }]]
      check {[llength $stack] == 6} {$column column holds [llength $stack] macros, not 6}
      set previous_bottom [$core yMax]
      set row 0
      foreach entry $stack {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set box [$inst getBBox]
        set gap [microns [expr {$previous_bottom - [$box yMax]}]]
        set expected [expr {$row == 0 ? [target north_margin] : ($row % 2 == 1 ? $logic_channel : [target back_gap])}]
        check {abs($gap - $expected) <= [target gap_tolerance]} \
          {$column row $row ($name) stands [format %.2f $gap] um below its neighbour, not $expected}
        set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
        check {[$inst getOrient] eq $orientation} {$column row $row ($name) is [$inst getOrient], not $orientation}
        set display [lindex [dict get [target macro_displays] $column] $row]
        check {[regexp "u_buffer_${display}\\W" $name]} {$column row $row holds $name, not a macro of display $display}
        set previous_bottom [$box yMin]
        incr row
      }
    }
  }

  # pins
  set pin_sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend ::failures "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    check {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer [target top_signal_layer]] getRoutingLevel]} \
      {port $name is on $layer}
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
    dict set pin_sides $name [list $side $x $y]
  }
  if {[llength $columns] == 2} {
    set west_strip_end [microns $west]
    set channel_left [microns [expr {$west + $macro_width}]]
    set channel_right [microns $east]
    set east_strip_start [microns [expr {$east + $macro_width}]]
  }
  set band_tops {}
  dict for {name place} $pin_sides {
    lassign $place side x y
    switch -glob $name {
      core_clk - core_rst_n {
        check {$side eq "north" && $x > $channel_left && $x < $channel_right} {$name is not on the north edge over the centre channel}
      }
      in_* {
        check {$side eq "west"} {$name is on the $side edge, not west}
      }
      out* {
        check {$side eq "east"} {$name is on the $side edge, not east}
        regexp {^out(\d)_} $name -> display
        dict lappend band_tops $display $y
      }
      reg_* {
        check {$side eq "north" && $x >= $core_left && $x < $west_strip_end} {$name is not on the north edge over the west strip}
      }
      test_mode - scan_en - scan_in* - scan_out* {
        check {$side eq "north" && $x > $east_strip_start && $x <= $core_right} {$name is not on the north edge over the east strip}
      }
      default {
        lappend ::failures "port $name is not in the port table"
      }
    }
  }
  set inputs [lmap {name place} $pin_sides { if {![string match in_* $name]} continue; lindex $place 2 }]
  set input_centre [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}]
  set die_middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  check {abs($input_centre - $die_middle) <= 0.05 * [microns [$die dy]]} \
    {input stream pins are centred at [format %.0f $input_centre] um, not near [format %.0f $die_middle] um}
  for {set display 0} {$display < 3} {incr display} {
    set lowest [tcl::mathfunc::min {*}[dict get $band_tops $display]]
    set next_highest [tcl::mathfunc::max {*}[dict get $band_tops [expr {$display + 1}]]]
    check {$lowest > $next_highest} {output pins of display $display are not all north of display [expr {$display + 1}]}
  }

  # Each output group stands within the band of its display's macros, between the northmost and the southmost
  # of their pin edges, widened by half a logic channel.
  for {set display 0} {$display < 4} {incr display} {
    set edges {}
    foreach inst $macros {
      if {![regexp "u_buffer_${display}\\W" [$inst getName]]} continue
      set box [$inst getBBox]
      lappend edges [microns [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
    }
    set reach [expr {$logic_channel / 2}]
    set top [expr {[tcl::mathfunc::max {*}$edges] + $reach}]
    set bottom [expr {[tcl::mathfunc::min {*}$edges] - $reach}]
    foreach y [dict get $band_tops $display] {
      if {$y > $top || $y < $bottom} {
        lappend ::failures "an output pin of display $display stands at [format %.1f $y] um, outside its band"
        break
      }
    }
  }

  # scan chains
  # Each chain runs from scan_in[i] to scan_out[i] through the SCD and Q pins of its flops, with buffers and
  # delay cells of the port and hold repairs between them.
  # Spare flops (spare_*_flop_*) are left out. They are tied off, clock included, so they could not shift, and a
  # metal-only change that puts one to use must not have to cut a chain.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_*_flop_* [$inst getName]]} { incr scan_flops }
  }
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < [target chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend ::failures "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    while {$end eq ""} {
      set found [chain_next $net]
      if {[llength $found] != 1} {
        lappend ::failures "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : $last}]: [llength $found] next steps"
        set end broken
        break
      }
      lassign [lindex $found 0] kind object inversions
      check {$inversions % 2 == 0} {chain $chain inverts its data before [expr {$kind eq "port" ? $object : [$object getName]}]}
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set last [$object getName]
      if {$length > $scan_flops} {
        lappend ::failures "chain $chain loops"
        set end broken
        break
      }
      set net [[$object findITerm Q] getNet]
    }
    if {$end eq "broken"} continue
    check {$end eq "scan_out\[$chain\]"} {chain $chain ends at $end, not scan_out\[$chain\]}
    check {![string match *sync*u_stage_1 $last]} {chain $chain ends on the synchronizer first stage $last}
    lappend lengths $length
    incr chained $length
  }
  check {$chained == $scan_flops} {the chains hold $chained of $scan_flops scan flops}
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= [target chain_spread]} {chain lengths $lengths differ by $spread}
    puts "scan chains: [llength $lengths], lengths $lengths"
  }

  # spare clusters
  # Clusters are numbered from 0 without gaps. A cluster counts only if it is complete: every kind with its cell,
  # every input on one of the cluster's tie-off nets, each of which its own tie cell alone drives, and every other
  # output open.
  set spare_members {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
    dict set spare_members $cluster $kind $inst
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
  set spare_centres {}
  set clusters [expr {[dict size $spare_members] ? [tcl::mathfunc::max {*}[dict keys $spare_members]] + 1 : 0}]
  if {$::env(STAGE) ni {floorplan scan pdn}} {
    check {$clusters > 0} {no spare clusters}
  }
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    if {![dict exists $spare_members $cluster]} {
      lappend ::failures "spare cluster $cluster of 0 to [expr {$clusters - 1}] is missing"
      continue
    }
    set members [dict get $spare_members $cluster]
    set complete 1
    set tie_nets {}
    foreach {kind cell} $spare_kinds {
      if {![regexp {^tie_(\d+)$} $kind -> index]} continue
      set net [$block findNet spare_${cluster}_low_$index]
      if {$net eq "NULL"} {
        lappend ::failures "spare cluster $cluster has no net spare_${cluster}_low_$index"
        set complete 0
        continue
      }
      dict set tie_nets $net spare_${cluster}_$kind
    }
    set tied 0
    foreach {kind cell} $spare_kinds {
      if {![dict exists $members $kind]} {
        lappend ::failures "spare cluster $cluster has no $kind"
        set complete 0
        continue
      }
      set inst [dict get $members $kind]
      if {[[$inst getMaster] getName] ne $cell} {
        lappend ::failures "[$inst getName] is [[$inst getMaster] getName], not $cell"
        set complete 0
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[regexp {^tie_(\d+)$} $kind -> index] && [$iterm isOutputSignal]} {
          if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low_$index"} {
            lappend ::failures "[$inst getName] does not drive spare_${cluster}_low_$index"
            set complete 0
          }
        } elseif {[$iterm isInputSignal]} {
          incr tied
          if {$net eq "NULL" || ![dict exists $tie_nets $net]} {
            lappend ::failures "[$inst getName]/[[$iterm getMTerm] getName] is on no tie-off net of cluster $cluster"
            set complete 0
          }
        } elseif {$net ne "NULL"} {
          lappend ::failures "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
          set complete 0
        }
      }
    }
    foreach kind [dict keys $members] {
      if {![dict exists $spare_kinds $kind]} {
        lappend ::failures "spare cluster $cluster holds [[dict get $members $kind] getName], which is no spare kind"
      }
    }
    set inputs 0
    dict for {net tie} $tie_nets {
      set pins [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue; set iterm }]
      set loads [llength [lmap iterm $pins { if {![$iterm isInputSignal]} continue; set iterm }]]
      incr inputs $loads
      if {[llength $pins] != $loads + 1 || [llength [$net getBTerms]]} {
        lappend ::failures "[$net getName] has [llength $pins] pins and [llength [$net getBTerms]] ports, not $tie and its inputs"
        set complete 0
      }
    }
    if {$inputs != $tied} {
      lappend ::failures "the tie-off nets of spare cluster $cluster hold $inputs inputs, not the cluster's $tied"
      set complete 0
    }
    if {!$complete} continue

    # A cluster is a compact group about its centre, the mean of its cells' centres.
    set points [lmap inst [dict values $members] { inst_centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set spread 0.0
    foreach point $points {
      set spread [expr {max($spread, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    check {$spread <= [target spare_spread]} \
      {spare cluster $cluster spreads [format %.1f $spread] um from its centre, over [target spare_spread] um}
    lappend spare_centres [list $x $y]
  }

  # Every flop lies within the reach of a complete cluster, by the distance between the centres. Flops move by up
  # to 90 um when they are legalized, so the rule waits for legal places.
  set farthest 0.0
  set farthest_flop ""
  set beyond 0
  foreach inst $cells {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set nearest ""
    foreach centre $spare_centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} continue
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_flop [$inst getName]
    }
    if {$nearest > [target spare_reach]} { incr beyond }
  }
  if {[llength $spare_centres]} {
    if {$legal} {
      check {$beyond == 0} {$beyond flops lie over [target spare_reach] um from a complete spare cluster, such as\
        $farthest_flop at [format %.1f $farthest] um}
    }
    puts [format "spares: %d complete clusters, %.0f um2, %.2f%% of the standard-cell area; farthest flop %.1f um (%s)%s" \
      [llength $spare_centres] $spare_area [expr {100 * $spare_area / $cell_area}] $farthest $farthest_flop \
      [expr {$legal ? "" : ", not judged before legalization"}]]
  }

  # tie fanout
  # No tie cell may drive more inputs than the kit's default fanout limit, which sign-off does not count on
  # constant nets.
  set largest 0
  set largest_tie ""
  foreach inst $cells {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads > $largest} {
      set largest $loads
      set largest_tie [$inst getName]
    }
    check {$loads <= [target tie_fanout]} {tie cell [$inst getName] drives $loads inputs, over [target tie_fanout]}
  }
  puts "tie fanout: largest $largest ($largest_tie), limit [target tie_fanout]"

  # metal revision ties
  # Each bit keeps a tie cell of either value, one of which drives the bit, side by side in one row.
  set revision_ties {}
  foreach inst $cells {
    if {[regexp {^u_regs\.u_metal_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie_(low|high)$} [$inst getName] -> bit kind]} {
      dict set revision_ties $bit $kind $inst
    }
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $revision_ties $bit low] || ![dict exists $revision_ties $bit high]} {
      lappend ::failures "metal revision bit $bit has not both its tie cells"
      continue
    }
    set low [dict get $revision_ties $bit low]
    set high [dict get $revision_ties $bit high]
    check {[[$low getMaster] getName] eq "sg13g2_tielo" && [[$high getMaster] getName] eq "sg13g2_tiehi"} \
      {metal revision bit $bit has tie cells [[$low getMaster] getName] and [[$high getMaster] getName]}
    set driving 0
    foreach inst [list $low $high] {
      set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr driving }
    }
    check {$driving == 1} {metal revision bit $bit is driven by $driving tie cells, not one}
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
    check {[$low_box yMin] == [$high_box yMin] && [microns $gap] <= [target revision_gap]} \
      {the tie cells of metal revision bit $bit stand [format %.2f [microns $gap]] um apart or in different rows}
  }

  # supply grid and taps
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    check {$net ne "NULL"} {no $net_name net}
    if {$net eq "NULL"} continue
    set stray {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Patches under single-cut vias, which keep each layer of a via stack to its least area, belong to the
        # stack and are not part of the grid.
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni [target grid_layers] && $layer ni $stray} { lappend stray $layer }
      }
    }
    check {![llength $stray]} {$net_name grid has wires on $stray}
  }
  foreach edge {north south} {
    set taps {}
    foreach net_name {VDD VSS} {
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} continue
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
          set on_edge [expr {$edge eq "north" ? $centre_y > ([$core yMin] + [$core yMax]) / 2 : $centre_y < ([$core yMin] + [$core yMax]) / 2}]
          if {$layer eq "TopMetal2" && $on_edge} {
            lappend taps [list [$box xMin] $net_name]
            set reaches [expr {$edge eq "north" ? [$box yMax] >= [$die yMax] : [$box yMin] <= [$die yMin]}]
            check {$reaches} {$net_name tap at x [format %.2f [microns [$box xMin]]] um stops short of the $edge die edge}
          }
        }
      }
    }
    set order [lmap tap [lsort -integer -index 0 $taps] { lindex $tap 1 }]
    check {$order eq [target taps_$edge]} {taps along the $edge edge are {$order}, not {[target taps_$edge]}}
  }
}

# A check that cannot run fails too.
if {[catch run_checks message]} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: $passed passed, [llength $failures] failed"
  exit 1
}
puts "check_floorplan: $passed passed, 0 failed"
exit 0
