source flow/$::env(BLOCK)/setup.tcl

load_stage scan
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set core [$block getCoreArea]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set strap_width 2.2
set strap_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The TopMetal1 straps leave out the centre channel between the macro columns, which has rows only where the
# logic channels cross it, and those are fed from both sides.
set core_left [microns [$core xMin]]
set columns [lsort -real -unique [lmap macro [sram_instances] { microns [[[lindex $macro 0] getBBox] xMin] }]]
set channel_left [expr {[lindex $columns 0] + [microns [[[lindex [sram_instances] 0 0] getMaster] getWidth]] - $core_left}]
set channel_right [expr {[lindex $columns 1] - $core_left}]
set west_straps [expr {int(floor(($channel_left - $grid_column_offset - $strap_pitch / 2 - $strap_width) / $strap_pitch)) + 1}]
set east_first [expr {int(ceil(($channel_right + $strap_width - $grid_column_offset) / $strap_pitch))}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $grid_column_offset \
  -number_of_straps $west_straps
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$grid_column_offset + $east_first * $strap_pitch}]

# An edge strap of each rail runs along the north and south edges of the core, and the taps stand on them.
# Wide TopMetal2 needs 5 um of spacing, which also keeps the core straps clear of the edge pairs.
set edge_width 8.0
set edge_spacing 5.0
set edge_pair [expr {2 * $edge_width + $edge_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing -pitch $core_height \
  -offset [expr {$edge_width / 2}] -number_of_straps 1 -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing -pitch $core_height \
  -offset [expr {$core_height - $edge_pair}] -number_of_straps 1 -starts_with POWER

# The core straps are centred in the room between the pairs. An offset places the centre of a pair's first
# strap, so the south pair takes 0 to 21 um and the north pair starts 25 um below the top. Sized as if both
# took 21 um, the last core strap stood 4.1 um from the north pair, where DRC (TM2.bR) wants 5 um.
set room_bottom [expr {$edge_pair + $edge_spacing + $strap_width / 2}]
set room_top [expr {$core_height - $edge_pair - $edge_width / 2 - $edge_spacing - $strap_width / 2}]
set strap_room [expr {$room_top - $room_bottom}]
set strap_sets [expr {int(floor(($strap_room - $strap_pitch / 2) / $strap_pitch)) + 1}]
set strap_offset [expr {$room_bottom + ($strap_room - ($strap_sets - 1) * $strap_pitch - $strap_pitch / 2) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -number_of_straps $strap_sets

# Each via stack from a rail carries the current of a few cells only. One cut a layer keeps its footprint on
# the signal layers to about one track. Across the full width of the strap the stacks took a third of the
# vertical tracks of their gcells, and global routing overflowed along the straps in the logic channels.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and carry the supply to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# taps
# Five block pins a rail on TopMetal2, alternating along each edge: VDD three on the north and two on the south,
# VSS two on the north and three on the south. Each runs from its rail's edge strap out to the die edge, so that
# the chip's TopMetal2 meets it by abutment. The outer strap of each edge is VSS, and it is cut where a VDD tap
# crosses it, with the wide-metal spacing on both sides.
proc edge_strap {net edge} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {$found eq "" || ($edge eq "north" ? [$box yMax] > [$found yMax] : [$box yMin] < [$found yMin])} {
        set found $box
      }
    }
  }
  return $found
}

set tap_length 20.0
set tap_clearance 6.0
set core_left [microns [$core xMin]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set die [$block getDieArea]
set tap_layer [[[ord::get_db] getTech] findLayer TopMetal2]
foreach {net use} {VDD POWER VSS GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType $use
  $bterm setIoType INOUT
}

set tap_order {
  north {VDD VSS VDD VSS VDD}
  south {VSS VDD VSS VDD VSS}
}
foreach {edge order} $tap_order {
  set outer [edge_strap VSS $edge]
  set outer_wire [$outer getSWire]
  set gaps {}
  set position 0
  foreach net $order {
    incr position
    set centre [expr {$core_left + $core_width * $position / 6.0}]
    set left [dbu [expr {$centre - $tap_length / 2}]]
    set right [dbu [expr {$centre + $tap_length / 2}]]
    set strap [edge_strap $net $edge]
    if {$edge eq "north"} {
      set bottom [$strap yMin]
      set top [$die yMax]
    } else {
      set bottom [$die yMin]
      set top [$strap yMax]
    }
    odb::dbSBox_create [$strap getSWire] $tap_layer $left $bottom $right $top STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin $tap_layer $left $bottom $right $top
    $pin setPlacementStatus FIRM
    if {$net ne "VSS"} {
      lappend gaps [list [expr {$left - [dbu $tap_clearance]}] [expr {$right + [dbu $tap_clearance]}]]
    }
  }

  # outer strap cut at the VDD taps, with the vias that stood in the gaps
  set start [$outer xMin]
  set strap_bottom [$outer yMin]
  set strap_top [$outer yMax]
  set strap_end [$outer xMax]
  set removed 0
  foreach box [$outer_wire getWires] {
    if {![$box isVia]} continue
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $strap_bottom || $y > $strap_top} continue
    foreach gap $gaps {
      if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
  odb::dbSBox_destroy $outer
  foreach gap [lsort -integer -index 0 $gaps] {
    odb::dbSBox_create $outer_wire $tap_layer $start $strap_bottom [lindex $gap 0] $strap_top STRIPE
    set start [lindex $gap 1]
  }
  odb::dbSBox_create $outer_wire $tap_layer $start $strap_bottom $strap_end $strap_top STRIPE
  puts "pdn: $edge edge, VSS strap cut at [llength $gaps] VDD taps, $removed vias removed from the gaps"
}

save_stage pdn
