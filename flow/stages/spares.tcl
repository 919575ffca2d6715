set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Every flop must lie within 200 um of a cluster at the final stage. Legalization and the later stages moved
# flops and cluster centres apart by up to 8 um, so the cover is planned for 187 um.
set planned_reach 187.0
set candidate_pitch 20.0
set bin_size 50.0

# Each candidate box, two rows high, keeps clear of the macro halos by a further 20 um, so that the rows of
# capture registers along the pin edges stay free for them.
set box_half_width 25.0
set box_half_height 6.0
set halo_clearance 20.0

set keepouts {}
foreach macro [sram_instances] {
  set box [[lindex $macro 0] getBBox]
  set margin [expr {$macro_halo + $halo_clearance}]
  lappend keepouts [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

# flops, in bins
# Legalization moves some capture registers by up to 90 um along their crowded rows, so the flops are taken
# from a trial legalization, which is then undone.
set saved {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  lappend saved [list $inst {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
detailed_placement
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  lappend flops [inst_centre $inst]
}
foreach entry $saved {
  lassign $entry inst x y orient status
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
set bins {}
set index 0
foreach point $flops {
  lassign $point x y
  dict lappend bins [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $index
  incr index
}

# candidate sites and the flops each reaches
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set reach_bins [expr {int(ceil($planned_reach / $bin_size))}]
set candidates {}
for {set x [expr {$core_left + $box_half_width}]} {$x <= $core_right - $box_half_width} {set x [expr {$x + $candidate_pitch}]} {
  for {set y [expr {$core_bottom + $box_half_height}]} {$y <= $core_top - $box_half_height} {set y [expr {$y + $candidate_pitch}]} {
    set clear 1
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x + $box_half_width > $x1 && $x - $box_half_width < $x2 && $y + $box_half_height > $y1 && $y - $box_half_height < $y2} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set reached {}
    set bin_x [expr {int($x / $bin_size)}]
    set bin_y [expr {int($y / $bin_size)}]
    for {set i [expr {$bin_x - $reach_bins}]} {$i <= $bin_x + $reach_bins} {incr i} {
      for {set j [expr {$bin_y - $reach_bins}]} {$j <= $bin_y + $reach_bins} {incr j} {
        if {![dict exists $bins [list $i $j]]} continue
        foreach flop [dict get $bins [list $i $j]] {
          lassign [lindex $flops $flop] flop_x flop_y
          if {hypot($flop_x - $x, $flop_y - $y) <= $planned_reach} { lappend reached $flop }
        }
      }
    }
    if {[llength $reached]} { lappend candidates [list $x $y [lsort -integer $reached]] }
  }
}

# fewest sites
# The least number of sites that reach every flop is found exactly, as a set cover. A greedy cover, even with
# pairs of its sites merged, took four to six clusters more.
set covering {}
set index 0
foreach candidate $candidates {
  foreach flop [lindex $candidate 2] { dict lappend covering $flop $index }
  incr index
}
if {[dict size $covering] != [llength $flops]} {
  error "spares: [expr {[llength $flops] - [dict size $covering]}] flops lie beyond $planned_reach um of every site"
}
set cover_dir $build_dir/spares
file mkdir $cover_dir
set file [open $cover_dir/cover.lp w]
puts $file "Minimize\n obj: [join [lmap index [lsearch -all $candidates *] { format x%d $index }] { + }]\nSubject To"
dict for {flop sites} $covering {
  puts $file " f$flop: [join [lmap site $sites { format x%d $site }] { + }] >= 1"
}
puts $file "Binary\n [join [lmap index [lsearch -all $candidates *] { format x%d $index }] "\n "]\nEnd"
close $file
file delete $cover_dir/cover.sol
exec $::env(COVER_SOLVER) -c "read $cover_dir/cover.lp" -c "set limits time 600" -c "optimize" \
  -c "write solution $cover_dir/cover.sol" -c "quit" > $cover_dir/cover.log 2>@1
set file [open $cover_dir/cover.sol]
set solution [read $file]
close $file
if {![regexp -line {^solution status: optimal solution found} $solution]} {
  error "spares: the set cover was not solved to optimum, see $cover_dir/cover.log"
}
set kept {}
foreach {- index value} [regexp -all -inline -line {^x(\d+)\s+(\S+)} $solution] {
  if {$value > 0.5} { lappend kept $index }
}
foreach flop [dict keys $covering] {
  set reached 0
  foreach site $kept {
    if {[lsearch -sorted -integer [lindex $candidates $site 2] $flop] >= 0} { set reached 1; break }
  }
  if {!$reached} { error "spares: the set cover leaves flop $flop unreached" }
}

# Each site then moves, within 60 um, to the candidate that brings the farthest of the flops nearest to it
# closest, which leaves the flops that legalization moves most some room.
set sites {}
foreach site $kept { lappend sites [lrange [lindex $candidates $site] 0 1] }
foreach pass {1 2 3} {
  set assigned {}
  foreach point $flops {
    lassign $point flop_x flop_y
    set nearest ""
    set index 0
    foreach site $sites {
      set distance [expr {hypot([lindex $site 0] - $flop_x, [lindex $site 1] - $flop_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    dict lappend assigned $nearest $point
  }
  set worst 0.0
  dict for {index points} $assigned {
    lassign [lindex $sites $index] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate candidate_x candidate_y
      if {abs($candidate_x - $x) > 60.0 || abs($candidate_y - $y) > 60.0} continue
      set farthest 0.0
      foreach point $points {
        set farthest [expr {max($farthest, hypot([lindex $point 0] - $candidate_x, [lindex $point 1] - $candidate_y))}]
      }
      if {$best eq "" || $farthest < $best_farthest} {
        set best [list $candidate_x $candidate_y]
        set best_farthest $farthest
      }
    }
    lset sites $index $best
    set worst [expr {max($worst, $best_farthest)}]
  }
}
set sites [lsort -real -decreasing -index 1 [lsort -real -index 0 $sites]]
puts [format "spares: %d clusters cover %d flops within %.1f um, from %d candidate sites" \
  [llength $sites] [llength $flops] $worst [llength $candidates]]

# Rows of the core by their lower edge, for the orientation of each cluster row.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# Each cluster fills two rows about its site, wide cells first, each into the row that has less so far. The inputs
# are tied low by the cluster's own tie cells, at most spare_tie_pins to each, and every output is left open.
set db [ord::get_db]
set spare_area 0.0
set cluster 0
foreach site $sites {
  lassign $site x y
  set insts {}
  set ties {}
  set inputs {}
  foreach {kind cell} $spare_kinds {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    if {[regexp {^tie_(\d+)$} $kind -> index]} {
      set net [odb::dbNet_create $block spare_${cluster}_low_$index]
      [output_iterm $inst] connect $net
      lappend ties $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    lappend insts [list $inst [$master getWidth]]
    set spare_area [expr {$spare_area + [master_area $master]}]
  }
  if {[llength $inputs] > $spare_tie_pins * [llength $ties]} {
    error "spares: [llength $inputs] spare inputs need more than the [llength $ties] tie cells of a cluster"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $spare_tie_pins}]]
    incr index
  }

  set bottom [expr {[$core yMin] + $row_height * int(round(([dbu $y] - [$core yMin]) / double($row_height) - 1))}]
  set rows [list [list $bottom 0 {}] [list [expr {$bottom + $row_height}] 0 {}]]
  foreach entry [lsort -integer -decreasing -index 1 $insts] {
    set row [expr {[lindex $rows 0 1] <= [lindex $rows 1 1] ? 0 : 1}]
    lset rows $row 1 [expr {[lindex $rows $row 1] + [lindex $entry 1]}]
    lset rows $row 2 [concat [lindex $rows $row 2] [list [lindex $entry 0]]]
  }
  foreach row $rows {
    lassign $row row_y width members
    set left [expr {[$core xMin] + $site_width * int(round(([dbu $x] - $width / 2 - [$core xMin]) / double($site_width)))}]
    foreach inst $members {
      $inst setOrient [dict get $row_orients $row_y]
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }

  # The flops are left free of dont_touch, since the tree builder stops on one. Tied, they have no timing path
  # for repair to work on.
  foreach entry $insts {
    set inst [lindex $entry 0]
    if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net $ties { $net setDoNotTouch 1 }
  incr cluster
}
odb::dbIntProperty_create $block spare_clusters $cluster
puts [format "spares: %d clusters of %d cells, %.0f um2" $cluster [expr {[llength $spare_kinds] / 2}] $spare_area]

# metal revision ties
# Each bit's unused tie cell abuts the one that drives the bit, so that a metal-only change moves one connection.
# The legalizer would part the pair by up to eight sites, so both are set on legal sites here and held FIRM.
# Repair merges tie cells whose loads a neighbour could serve, and would take out the unloaded one, so both are
# kept under dont_touch.
set taken {}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach kind {low high} {
    set inst [$block findInst "u_regs.u_metal_revision.g_bit\[$bit\].u_tie_$kind"]
    if {$inst eq "NULL"} { error "spares: no tie_$kind cell for metal revision bit $bit" }
    lappend pair $inst
  }
  set driving {}
  foreach inst $pair {
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend driving $inst }
  }
  if {[llength $driving] != 1} { error "spares: metal revision bit $bit has [llength $driving] driving tie cells, not one" }
  set pair [concat $driving [lsearch -inline -not -exact $pair $driving]]

  lassign [$driving getLocation] x y
  set width [tcl::mathop::+ {*}[lmap inst $pair { [$inst getMaster] getWidth }]]
  set row_y [expr {[$core yMin] + $row_height * int(round(($y - [$core yMin]) / double($row_height)))}]
  set left [expr {[$core xMin] + $site_width * int(round(($x - [$core xMin]) / double($site_width)))}]
  while {[lsearch -exact $taken [list $left $row_y]] >= 0} { incr left $width }
  for {set shift [expr {-$width + $site_width}]} {$shift < $width} {incr shift $site_width} {
    lappend taken [list [expr {$left + $shift}] $row_y]
  }
  foreach inst $pair {
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
    incr left [[$inst getMaster] getWidth]
  }
}
