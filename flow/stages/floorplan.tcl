source flow/$::env(BLOCK)/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# cell and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# core size
# The final cell area is the synthesized area with scan twins, grown by placement and by the tree and repair
# after it. It only predicts the utilization in the frozen core.
set site_width 0.48
set row_height 3.78
set final_cell_area [expr {($cell_area + $scan_area) * (1 + $placement_growth) * (1 + $final_growth)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

# macro stack
# Each column holds three facing pairs. The three logic channels share the height that the macros, the edge
# margins and the gaps between macro backs leave, and the two strips share the width that the columns and the
# centre channel leave.
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set logic_channel [expr {0.01 * floor(100 * ($core_height - $north_margin - $south_margin - 6 * $macro_height \
  - 2 * $back_gap) / 3)}]
set strip_width [expr {($core_width - 2 * $macro_width - $centre_channel) / 2}]
if {$logic_channel < 4 * $macro_halo || $strip_width < 4 * $macro_halo} {
  error "floorplan: the core leaves logic channels of $logic_channel um and strips of [format %.1f $strip_width] um"
}

set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {$core_margin_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2 synthesized, %.0f um2 with scan, %.0f um2 final; macros %.0f um2" \
  $cell_area [expr {$cell_area + $scan_area}] $final_cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, expected final utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: strips %.2f um, logic channels %.2f um, back gaps %.1f um, centre channel %.1f um" \
  $strip_width $logic_channel $back_gap $centre_channel]

# tracks
# Metal1 to Metal5 follow the cells' own grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro columns
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
# The west column stands on a line of the global routing grid (15 Metal2 pitches), since a gcell that the
# column's outer edge cuts keeps only a few tracks, and global routing overflowed in such a gcell at a channel.
set gcell 7.2
set west_column [expr {$gcell * round(($core_left + $strip_width) / $gcell)}]
set east_column [expr {$west_column + $site_width * ceil(($macro_width + $centre_channel) / $site_width)}]

# Rows are counted north to south. Each pair has its upper macro in R0, pins down, and its lower macro in MX,
# pins up, so that both face the logic channel between them.
set row_bottom {}
set edge [expr {$core_top - $north_margin}]
for {set row 0} {$row < 6} {incr row} {
  lappend row_bottom [expr {0.005 * round(($edge - $macro_height) / 0.005)}]
  set edge [expr {[lindex $row_bottom end] - ($row % 2 == 0 ? $logic_channel : $back_gap)}]
}

# Banks of a display fill its places in order.
set places {}
foreach column {west east} {
  set row 0
  foreach display [dict get $column_displays $column] {
    dict lappend places $display [list $column $row]
    incr row
  }
}

foreach macro [lsort -index 2 -integer [lsort -index 1 -integer [sram_instances]]] {
  lassign $macro inst display bank
  lassign [lindex [dict get $places $display] $bank] column row
  set x [expr {$column eq "west" ? $west_column : $east_column}]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [lindex $row_bottom $row]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "floorplan: display $display bank $bank in the $column column, row $row, $orientation"
}

# No cell row comes within the halo of a macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Beside the macros the centre channel is left without rows, for the wires that pass between the logic
# channels, and the grid puts no straps over it. Rows there, with the via stacks down to them, left global
# routing overflowed at the mouths of the logic channels.
set centre_left [dbu [expr {$west_column + $macro_width}]]
set centre_right [dbu $east_column]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $centre_left && [$box xMax] <= $centre_right} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows taken out of the centre channel beside the macros"

# The halos of facing macros are carried across the centre channel, so that no cell stands in the mouths
# where the wires from the logic channels turn into it.
set mouths 0
for {set row 0} {$row < 6} {incr row} {
  set bottom [lindex $row_bottom $row]
  set edge [expr {$row % 2 == 0 ? $bottom : $bottom + $macro_height}]
  set y1 [expr {$row % 2 == 0 ? $edge - $macro_halo : $edge}]
  odb::dbBlockage_create $block $centre_left [dbu $y1] $centre_right [dbu [expr {$y1 + $macro_halo}]]
  incr mouths
}
puts "floorplan: $mouths placement blockages at the mouths of the logic channels"

# pins
set die [$block getDieArea]
set die_middle [expr {[microns [$die yMax]] / 2}]

place_pin_group [port_names {core_clk core_rst_n}] north Metal4 \
  [expr {$west_column + $macro_width + $centre_channel / 2}] 10.0

set register_ports [port_names {reg_*}]
set register_pitch [expr {floor(10 * ($strip_width - 20) / [llength $register_ports]) / 10}]
place_pin_group $register_ports north Metal4 [expr {$core_left + $strip_width / 2}] $register_pitch

set test_ports [port_names {test_mode scan_en scan_in* scan_out*}]
place_pin_group $test_ports north Metal4 [expr {$core_left + $core_width - $strip_width / 2}] 8.4

place_pin_group [port_names {in_*}] west Metal3 $die_middle 4.2

# Each display's output group is centred on the mean height of its macros' pin edges, which is the band that
# its packetizer serves. Displays whose groups would overlap there, because their macros stand side by side in
# the two columns, share the mean of their bands and are stacked in display order, 20 um apart.
set output_pitch 4.2
set output_gap 20.0
set groups {}
for {set display 0} {$display < 4} {incr display} {
  set heights {}
  foreach macro [sram_instances] {
    lassign $macro inst macro_display
    if {$macro_display != $display} continue
    set box [$inst getBBox]
    lappend heights [microns [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
  }
  set names [port_names [list out${display}_*]]
  set length [expr {([llength $names] - 1) * $output_pitch}]
  set band [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  set last [lindex $groups end]
  if {[llength $last] && [lindex $last end 1] - $band < ([lindex $last end 2] + $length) / 2 + $output_gap} {
    lset groups end end+1 [list $names $band $length]
  } else {
    lappend groups [list [list $names $band $length]]
  }
}
foreach group $groups {
  set band [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
  set stack [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] + $output_gap * ([llength $group] - 1)}]
  set top [expr {$band + $stack / 2}]
  foreach entry $group {
    lassign $entry names - length
    place_pin_group $names east Metal3 [expr {$top - $length / 2}] $output_pitch
    set top [expr {$top - $length - $output_gap}]
  }
}

set_routing_layers -signal $signal_layers

save_stage floorplan
