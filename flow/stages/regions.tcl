set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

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

# Capture registers, collars and tie-offs of each bank lie along its macro's pin edge, outside the halo.
proc pin_edge_box {inst depth {offset 0.0}} {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {[microns [$box yMin]] - $::macro_halo - $offset}]
    return [list $left [expr {$edge - $depth}] $right $edge]
  }
  set edge [expr {[microns [$box yMax]] + $::macro_halo + $offset}]
  list $left $edge $right [expr {$edge + $depth}]
}

proc column_of {inst} {
  expr {[microns [[$inst getBBox] xMin]] == $::west_column ? "west" : "east"}
}

proc macro_channel {inst} {
  set box [$inst getBBox]
  set edge [microns [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
  set index 0
  foreach channel $::channels {
    if {$edge >= [lindex $channel 0] - 1.0 && $edge <= [lindex $channel 1] + 1.0} { return $index }
    incr index
  }
  return -1
}

# A bank alone in its channel in the east column is written through the centre channel, which has room for
# few wires. Its input cells stand with the bank of the same display and column in the other channel, so that
# only the 64 macro inputs and the address cross between the channels, instead of both write words, and they
# cross in the east strip. A lone bank in the west column is written across the west strip, where the writer's
# buses turn anyway.
set input_hosts {}
foreach macro $macros {
  lassign $macro inst display bank
  if {[column_of $inst] ne "east"} continue
  set others [lmap other $macros {
    lassign $other other_inst other_display
    if {$other_display != $display || $other_inst eq $inst} continue
    set other_inst
  }]
  if {[lsearch [lmap other $others { macro_channel $other }] [macro_channel $inst]] >= 0} continue
  foreach other $others {
    if {[column_of $other] eq "east"} { dict set input_hosts $inst $other }
  }
}

set edge_depths {}
foreach macro $macros {
  lassign $macro inst display bank
  set patterns [list u_buffer_${display}.capture_${bank}* u_buffer_${display}.u_collar_${bank}.*]
  if {![dict exists $input_hosts $inst]} { lappend patterns u_buffer_${display}.u_bank_${bank}.* }
  set cells [unit_cells $patterns]
  set width [microns [[$inst getBBox] getDX]]
  set depth [expr {max($capture_depth_min, [cells_area $cells] / ($region_density * $width))}]
  dict set edge_depths $inst $depth
  create_region capture_${display}_${bank} $cells [list [pin_edge_box $inst $depth]]
}
# The input cells take the east third of the host's channel, at mid-height, where the write buses reach them
# away from the crowded pin edges.
dict for {inst host} $input_hosts {
  regexp {u_buffer_(\d+)\W+u_bank_(\d+)} [$inst getName] -> display bank
  set cells [unit_cells [list u_buffer_${display}.u_bank_${bank}.*]]
  set width [expr {[microns [[$inst getBBox] getDX]] / 3}]
  set depth [expr {max(6.0, [cells_area $cells] / ($region_density * $width))}]
  lassign [lindex $channels [macro_channel $host]] bottom top
  set right [microns [[$host getBBox] xMax]]
  set middle [expr {($bottom + $top) / 2}]
  create_region inputs_${display}_${bank} $cells [list [list [expr {$right - $width}] [expr {$middle - $depth / 2}] \
    $right [expr {$middle + $depth / 2}]]]
}

# The west strip is too narrow to hold the writers beside the parser and the register block, so the writers
# stand at the west end of the logic channels, between the rows along the macros' pin edges, next to the banks
# that they write. A writer whose band lies in a channel (displays 0 and 3) takes that channel's end. The
# writers of displays 1 and 2, whose bands lie on either side of channel 1, take its upper and lower half.
proc channel_at {y} {
  foreach channel $::channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y <= $top} { return $channel }
  }
  return {}
}

# Free span of a channel's west end in a column, between the rows along the pin edges of the column's macros.
proc channel_span {channel {column west}} {
  lassign $channel bottom top
  foreach macro $::macros {
    set inst [lindex $macro 0]
    if {[column_of $inst] ne $column} continue
    set box [pin_edge_box $inst [dict get $::edge_depths $inst]]
    if {[$inst getOrient] eq "R0" && abs([lindex $box 3] + $::macro_halo - $top) < 1.0} {
      set top [lindex $box 1]
    } elseif {[$inst getOrient] eq "MX" && abs([lindex $box 1] - $::macro_halo - $bottom) < 1.0} {
      set bottom [lindex $box 3]
    }
  }
  list $bottom $top
}

proc channel_end_box {cells bottom top {column west} {end west}} {
  set length [expr {[cells_area $cells] / ($::region_density * ($top - $bottom))}]
  set left [expr {$column eq "west" ? $::west_column : $::east_column}]
  if {$end eq "east"} {
    set right [expr {$left + [microns [[[lindex $::macros 0 0] getBBox] getDX]]}]
    return [list [expr {$right - $length}] $bottom [expr {$right + $::macro_halo}] $top]
  }
  list [expr {$left - $::macro_halo}] $bottom [expr {$left + $length}] $top
}

# A layout may name a writer's place instead, as a column, a channel counted from the north and the end of
# the channel (west unless named).
for {set display 0} {$display < 4} {incr display} {
  set cells [unit_cells [list u_buffer_${display}.u_writer.*]]
  set band [dict get $bands $display]
  set channel [channel_at $band]
  if {[info exists writer_places] && [dict exists $writer_places $display]} {
    lassign [dict get $writer_places $display] column index end
    set box [channel_end_box $cells {*}[channel_span [lindex $channels $index] $column] $column \
      [expr {$end eq "" ? "west" : $end}]]
  } elseif {[llength $channel]} {
    set box [channel_end_box $cells {*}[channel_span $channel]]
  } else {
    set nearest ""
    foreach candidate $channels {
      set distance [expr {min(abs($band - [lindex $candidate 0]), abs($band - [lindex $candidate 1]))}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $candidate
        set best $distance
      }
    }
    lassign [channel_span $nearest] bottom top
    set middle [expr {($bottom + $top) / 2}]
    set box [channel_end_box $cells {*}[expr {$band > $middle ? [list $middle $top] : [list $bottom $middle]}]]
  }
  create_region writer_$display $cells [list $box]
}

# The parser fills the west strip behind the input pins, below the register block. It leaves a lane along the
# east edge of the strip, where the wires from the logic channels turn north and south.
set cells [unit_cells {u_parser.*}]
set box [strip_box $cells $core_left [expr {$west_strip_right - $parser_lane}] [ports_height [port_names {in_*}]]]
if {[lindex $box 3] > [lindex $registers_box 1]} {
  set shift [expr {[lindex $box 3] - [lindex $registers_box 1]}]
  set box [list [lindex $box 0] [expr {[lindex $box 1] - $shift}] [lindex $box 2] [lindex $registers_box 1]]
}
create_region parser $cells [list $box]

# BIST controller, in the centre channel at mid-height
set cells [unit_cells {u_mbist.*}]
set centre [expr {($core_bottom + $core_top) / 2}]
create_region mbist $cells [list [strip_box $cells $centre_left $centre_right $centre]]

# packetizers, in the east strip at the height of their output pins
# Where two boxes would overlap, because the output groups are stacked, they meet at the middle of their
# centres instead.
set boxes {}
for {set display 0} {$display < 4} {incr display} {
  set cells [unit_cells [list u_packetizer_${display}.*]]
  set centre [ports_height [port_names [list out${display}_*]]]
  set box [strip_box $cells $east_strip_left $core_right $centre]
  if {$display > 0 && [lindex $boxes end 1] < [lindex $box 3]} {
    lassign [lindex $boxes end] left bottom right top
    set previous_height [expr {$top - $bottom}]
    set height [expr {[lindex $box 3] - [lindex $box 1]}]
    set meet [expr {([lindex $boxes end 4] + $centre) / 2 - ($previous_height - $height) / 2}]
    lset boxes end [list $left $meet $right [expr {$meet + $previous_height}] [lindex $boxes end 4]]
    set box [list $left [expr {$meet - $height}] $right $meet]
  }
  lappend boxes [list {*}$box $centre]
}
for {set display 0} {$display < 4} {incr display} {
  set cells [unit_cells [list u_packetizer_${display}.*]]
  create_region packetizer_$display $cells [list [lrange [lindex $boxes $display] 0 3]]
}

# Synthesis moved some logic out of the modules into the top level, where no name ties it to a unit. Each such
# cell joins the region of the cells it is wired to most. Left free, the logic between the parser and the writers
# stood at the mouth of channel 1, and its wires to the north writers crowded the corner there.
set glue 0
foreach inst [$block getInsts] {
  if {![regexp {^_\d+_$} [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && [$other getInst] ne $inst} { dict incr votes [$group getName] }
    }
  }
  if {![dict size $votes]} continue
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$block findGroup $best] addInst $inst
  incr glue
}
puts "regions: $glue top-level cells joined the region of the cells they are wired to"

# a layout's own regions
if {[file exists $flow_dir/regions.tcl]} {
  source $flow_dir/regions.tcl
}
