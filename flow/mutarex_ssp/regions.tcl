set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Each region is sized for its cells at this density.
set region_density 0.6

# macro columns, pin edges and display bands
set macros [sram_instances]
set columns [lsort -real -unique [lmap macro $macros { microns [[[lindex $macro 0] getBBox] xMin] }]]
lassign $columns west_column east_column
set macro_width [microns [[[lindex $macros 0 0] getBBox] getDX]]
set west_strip_right [expr {$west_column - $macro_halo}]
set east_strip_left [expr {$east_column + $macro_width + $macro_halo}]
set centre_left [expr {$west_column + $macro_width + $macro_halo}]
set centre_right [expr {$east_column - $macro_halo}]

set pin_edges {}
foreach macro $macros {
  lassign $macro inst display
  set box [$inst getBBox]
  dict lappend pin_edges $display [microns [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
}
set bands {}
dict for {display edges} $pin_edges {
  dict set bands $display [expr {[tcl::mathop::+ {*}$edges] / [llength $edges]}]
}

# Logic channels of the west column, north to south, between the pin edges of each facing pair.
set west_stack [lsort -real -decreasing -index 1 [lmap macro $macros {
  set box [[lindex $macro 0] getBBox]
  if {[microns [$box xMin]] != $west_column} continue
  list [lindex $macro 0] [microns [$box yMax]]
}]]
set channels {}
foreach {upper lower} $west_stack {
  lappend channels [list [microns [[[lindex $lower 0] getBBox] yMax]] [microns [[[lindex $upper 0] getBBox] yMin]]]
}

# Unit boxes that span a strip, centred on a height and sized for the cells.
proc strip_box {cells left right centre} {
  set height [expr {[cells_area $cells] / ($::region_density * ($right - $left))}]
  set bottom [expr {max($::core_bottom, $centre - $height / 2)}]
  set top [expr {min($::core_top, $bottom + $height)}]
  list $left [expr {$top - $height}] $right $top
}

# register block, at the north end of the west strip
set cells [unit_cells {u_regs.* u_reg_port.* u_reg_clock_mux.* u_reg_reset_sync.*}]
set height [expr {[cells_area $cells] / ($region_density * ($west_strip_right - $core_left))}]
set registers_box [list $core_left [expr {$core_top - $height}] $west_strip_right $core_top]
create_region registers $cells [list $registers_box]

# writers, in the west strip at the height of their display's band
set writer_boxes {}
for {set display 0} {$display < 4} {incr display} {
  set cells [unit_cells [list u_buffer_${display}.u_writer.*]]
  set box [strip_box $cells $core_left $west_strip_right [dict get $bands $display]]
  if {[lindex $box 3] > [lindex $registers_box 1]} {
    set box [strip_box $cells $core_left $west_strip_right \
      [expr {[lindex $registers_box 1] - ([lindex $box 3] - [lindex $box 1]) / 2}]]
  }
  dict set writer_boxes $display $box
  create_region writer_$display $cells [list $box]
}

# The parser fills the west strip between the writers of displays 1 and 2, behind the input pins, and the west
# end of the logic channel at that height takes the rest of its cells.
set cells [unit_cells {u_parser.*}]
set strip_part [list $core_left [lindex [dict get $writer_boxes 2] 3] $west_strip_right \
  [lindex [dict get $writer_boxes 1] 1]]
set input_centre [ports_height [port_names {in_*}]]
foreach channel $channels {
  lassign $channel channel_bottom channel_top
  if {$input_centre >= $channel_bottom && $input_centre <= $channel_top} break
}
set channel_bottom [expr {$channel_bottom + $macro_halo}]
set channel_top [expr {$channel_top - $macro_halo}]
set strip_room [expr {($west_strip_right - $core_left) * ([lindex $strip_part 3] - [lindex $strip_part 1])}]
set mouth [expr {max(0.0, ([cells_area $cells] / $region_density - $strip_room) / ($channel_top - $channel_bottom))}]
set parser_boxes [list $strip_part]
if {$mouth > 0} {
  lappend parser_boxes [list $west_strip_right $channel_bottom [expr {$west_column + $mouth}] $channel_top]
}
create_region parser $cells $parser_boxes

# Capture registers, collars and tie-offs of each bank lie along its macro's pin edge, outside the halo.
foreach macro $macros {
  lassign $macro inst display bank
  set cells [unit_cells [list u_buffer_${display}.capture_${bank}* u_buffer_${display}.u_collar_${bank}.* \
    u_buffer_${display}.u_bank_${bank}.*]]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set depth [expr {max(12.0, [cells_area $cells] / ($region_density * ($right - $left)))}]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[microns [$box yMin]] - $macro_halo}]
    set pin_box [list $left [expr {$edge - $depth}] $right $edge]
  } else {
    set edge [expr {[microns [$box yMax]] + $macro_halo}]
    set pin_box [list $left $edge $right [expr {$edge + $depth}]]
  }
  create_region capture_${display}_${bank} $cells [list $pin_box]
}

# BIST controller, in the centre channel at mid-height
set cells [unit_cells {u_mbist.*}]
set centre [expr {($core_bottom + $core_top) / 2}]
create_region mbist $cells [list [strip_box $cells $centre_left $centre_right $centre]]

# packetizers, in the east strip at the height of their output pins
for {set display 0} {$display < 4} {incr display} {
  set cells [unit_cells [list u_packetizer_${display}.*]]
  set centre [ports_height [port_names [list out${display}_*]]]
  create_region packetizer_$display $cells [list [strip_box $cells $east_strip_left $core_right $centre]]
}
