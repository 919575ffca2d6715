set design $::env(DESIGN)
set side $::env(VIEW_SIDE)
set result $::env(VIEW_RESULT)

proc microns {dbu} {
  format %.3f [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc box_line {kind name box} {
  list $kind $name [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

read_lef $::env(TECH_LEF)
set lines {}

if {$side eq "abstract"} {
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "$::env(VIEW_LEF) has no macro $design" }
  lappend lines [list size [microns [$master getWidth]] [microns [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines [box_line pin [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend lines [box_line obs - $box]
  }
} else {
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(VIEW_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lappend lines [list size [microns [$die dx]] [microns [$die dy]]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines [box_line pin [$bterm getName] $box]
      }
    }
  }
}

set file [open $result w]
puts $file [join $lines \n]
close $file
puts "views_lef: $side, [llength $lines] shapes written to $result"
