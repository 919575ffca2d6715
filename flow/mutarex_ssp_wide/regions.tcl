proc region_cells {name} {
  set cells {}
  foreach group [[[ord::get_db_block] findRegion $name] getGroups] { lappend cells {*}[$group getInsts] }
  return $cells
}

proc remove_region {name} {
  set region [[ord::get_db_block] findRegion $name]
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

proc region_box {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc replace_region {name boxes {cells {}}} {
  set cells [concat [region_cells $name] $cells]
  remove_region $name
  create_region $name $cells $boxes
}

# packetizers side by side
# Displays 0 and 1, and 2 and 3, share a band. The packetizer of the display whose banks lie in the west column
# takes the west half of the strip, which shortens its capture paths across the die and its drain wires to the
# rate model. Its neighbour's banks lie in the east column, next to it.
set lane_edge [expr {$east_strip_left + $east_lane}]
set strip_middle [expr {($lane_edge + $core_right) / 2}]
foreach {west_display east_display} {0 1 2 3} {
  set centre [ports_height [port_names [list out${west_display}_* out${east_display}_*]]]
  foreach display [list $west_display $east_display] left [list $lane_edge $strip_middle] \
      right [list $strip_middle $core_right] {
    set height [expr {[cells_area [region_cells packetizer_$display]] / ($region_density * ($right - $left))}]
    replace_region packetizer_$display [list [list $left [expr {$centre - $height / 2}] $right \
      [expr {$centre + $height / 2}]]]
  }
}

# writers in the strips
# The strips have room for the writers, so the logic channels keep only the capture rows and the buses that
# pass. A west writer stands against the parser lane, centred on its channel. An east writer stands in the west
# half of the east strip beside the lane, against the packetizers of its band on the side of its channel.
dict for {display place} $writer_strips {
  lassign $place strip channel
  lassign [lindex $channels $channel] bottom top
  set middle [expr {($bottom + $top) / 2}]
  set height [expr {[cells_area [region_cells writer_$display]] / ($region_density * $writer_width)}]
  if {$strip eq "west"} {
    set right [expr {$west_strip_right - $parser_lane}]
    set box [list [expr {$right - $writer_width}] [expr {$middle - $height / 2}] $right [expr {$middle + $height / 2}]]
  } else {
    set nearest ""
    foreach packetizer {0 1 2 3} {
      lassign [region_box packetizer_$packetizer] left packet_bottom - packet_top
      if {abs($left - $lane_edge) > 1.0} continue
      set distance [expr {abs(($packet_bottom + $packet_top) / 2 - $middle)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $packetizer
        set best $distance
      }
    }
    lassign [region_box packetizer_$nearest] - packet_bottom - packet_top
    set right [expr {$lane_edge + $writer_width}]
    if {$middle > $packet_top} {
      set box [list $lane_edge $packet_top $right [expr {$packet_top + $height}]]
    } else {
      set box [list $lane_edge [expr {$packet_bottom - $height}] $right $packet_bottom]
    }
  }
  replace_region writer_$display [list $box]
}

# lone banks of the east column
# Their writers now stand in the east strip, at the east end of their channels, so the input cells go back to
# the capture row of their own bank.
foreach region [$block getRegions] {
  if {![regexp {^inputs_(\d+)_(\d+)$} [$region getName] -> display bank]} continue
  set cells [region_cells [$region getName]]
  remove_region inputs_${display}_$bank
  replace_region capture_${display}_$bank [list [region_box capture_${display}_$bank]] $cells
}

# core reset at the hub
# The synchronized core reset reaches a gate enable in every unit. From the middle of the centre channel, beside
# the BIST controller, no gate is more than about 1.3 mm away.
set stage_2 [$block findInst u_core_reset_sync.u_sync.u_stage_2]
set cells [unit_cells {u_core_reset_sync.*}]
foreach iterm [[[$stage_2 findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $stage_2} { lappend cells [$iterm getInst] }
}
foreach inst $cells {
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
}
set mbist_box [lindex [[$block findRegion mbist] getBoundaries] 0]
set reset_top [expr {[microns [$mbist_box yMin]] - 2 * [microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
# The box leaves room for the first buffers of the reset tree, which join the region once placed in it.
set height 30.0
create_region core_reset $cells [list [list $centre_left [expr {$reset_top - $height}] $centre_right $reset_top]]
