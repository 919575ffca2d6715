proc unit_cells {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[info exists ::env(REGION_FLOPS)] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend found $inst; break }
    }
  }
  return $found
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts { set area [expr {$area + [master_area [$inst getMaster]]}] }
  return $area
}

# Holds the cells inside a region of boxes {x1 y1 x2 y2} in microns. Each box is moved to the nearest row
# boundaries, since the legalizer uses only rows that lie wholly inside, and boxes that meet then share one
# boundary instead of overlapping by a row.
proc create_region {name insts boxes} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set bottom [expr {[$core yMin] + $row_height * int(round(([dbu $y1] - [$core yMin]) / double($row_height)))}]
    set top [expr {[$core yMin] + $row_height * int(round(([dbu $y2] - [$core yMin]) / double($row_height)))}]
    odb::dbBox_create $region [dbu $x1] $bottom [dbu $x2] $top
    set area [expr {$area + ($x2 - $x1) * [microns [expr {$top - $bottom}]]}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "region %-14s %5d cells, %7.0f um2 of cells in %7.0f um2, density %.2f" $name [llength $insts] \
    [cells_area $insts] $area [expr {[cells_area $insts] / $area}]]
}

# Repair adds cells, and moves some, without regard to regions. Each cell then joins the group of the region it
# stands in, or leaves its group if it stands in none, so that the legalizer keeps it near where repair put it.
proc settle_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set found NULL
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 group
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set found $group
        break
      }
    }
    set current [$inst getGroup]
    if {$current eq $found} continue
    if {$current ne "NULL"} {
      $current removeInst $inst
      incr left
    }
    if {$found ne "NULL"} {
      $found addInst $inst
      incr joined
    }
  }
  puts "regions: $joined cells joined the region they stand in, $left left their group"
}
