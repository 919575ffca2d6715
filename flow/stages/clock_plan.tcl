set block [ord::get_db_block]

# columns and channels
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_middle [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]

set west_rows {}
set column_west $core_right
set column_east $core_left
set centre_west $core_left
set centre_east $core_right
foreach macro [sram_instances] {
  set box [[lindex $macro 0] getBBox]
  set x_min [microns [$box xMin]]
  set x_max [microns [$box xMax]]
  if {$x_min < $die_middle} {
    lappend west_rows [list [microns [$box yMin]] [microns [$box yMax]]]
    set column_west [expr {min($column_west, $x_min)}]
    set centre_west [expr {max($centre_west, $x_max)}]
  } else {
    set column_east [expr {max($column_east, $x_max)}]
    set centre_east [expr {min($centre_east, $x_min)}]
  }
}
set spine_x [expr {($centre_west + $centre_east) / 2}]

# A logic channel is a gap between macro rows that is wider than the gap between macro backs.
set channels {}
set rows [lsort -real -decreasing -index 0 $west_rows]
foreach upper [lrange $rows 0 end-1] lower [lrange $rows 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > 4 * $macro_halo} {
    lappend channels [expr {([lindex $upper 0] + [lindex $lower 1]) / 2}]
  }
}
set hub_y [lindex $channels [expr {[llength $channels] / 2}]]
set strips [list west [expr {($core_left + $column_west) / 2}] east [expr {($column_east + $core_right) / 2}]]
puts [format "cts: spine at x %.1f, channels at y %s" $spine_x [lmap y $channels { format %.1f $y }]]

# tap points
# A rib carries at most seven taps of each kind, one at the spine and three on each side, which keeps its
# drivers within the fanout limit of 8.
set taps {}
set channel 0
set column_pitch [expr {($centre_west - $column_west) / 3}]
foreach y $channels {
  lappend taps [list channel_$channel $spine_x $y]
  for {set tap 0} {$tap < 3} {incr tap} {
    set offset [expr {($tap + 0.5) * $column_pitch}]
    lappend taps [list channel_$channel [expr {$centre_west - $offset}] $y]
    lappend taps [list channel_$channel [expr {$centre_east + $offset}] $y]
  }
  incr channel
}
set strip_pitch [expr {($core_top - $core_bottom) / 6}]
foreach {strip x} $strips {
  for {set tap 0} {$tap < 6} {incr tap} {
    lappend taps [list strip_$strip $x [expr {$core_bottom + ($tap + 0.5) * $strip_pitch}]]
  }
}
