# Placement repair would give each tied macro pin a tie cell of its own, 129 to a macro (A_BM, A_BIST_BM and
# A_DLY), about 11,000 um2 in all. Pins next to each other on the pin edge share one tie cell instead, eight to a
# cell as the fanout limit allows, and the shared nets are dont_touch so that repair leaves them whole. A net must
# not take its tie cell's name, because sign-off's timer then reads the net's parasitics as the instance's and
# leaves the net unannotated.
set tie_masters [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]
set shared_ties 0
set removed_cells 0

# The constants reach the macros through buffers that global placement's repair put in, so each net is traced
# back through buffers and inverters to its tie cell.
proc constant_of {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -glob -- $master_name {
      sg13g2_tiehi { return 1 }
      sg13g2_tielo { return 0 }
      sg13g2_buf_* - sg13g2_inv_* {
        set pin [$inst findITerm A]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
        set input [$pin getNet]
        set value [constant_of $input]
        if {$value eq "" || [string match sg13g2_buf_* $master_name]} { return $value }
        return [expr {!$value}]
      }
    }
  }
  return ""
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue

  # tied pins by value
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set value [constant_of $net]
    if {$value eq ""} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend tied [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] [list $x $y $iterm]
  }

  # groups of eight along the edge
  set prefix [string range [$macro getName] 0 [string last . [$macro getName]]]
  dict for {master_name pins} $tied {
    set master [[ord::get_db] findMaster $master_name]
    set output [dict get $tie_masters $master_name]
    set value [expr {$master_name eq "sg13g2_tiehi" ? "high" : "low"}]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set group [lrange $pins $first [expr {$first + 7}]]
      set name "${prefix}macro_tie_${value}_[expr {$first / 8}]"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${prefix}macro_${value}_[expr {$first / 8}]"]
      [$inst findITerm $output] connect $net

      set x_sum 0
      foreach pin $group {
        lassign $pin x y iterm
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr x_sum $x
      }

      # beside the pins, just outside the halo; detailed placement makes it legal
      set box [$macro getBBox]
      set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - 2 * $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo + $row_height}]
      }
      $inst setLocation [expr {$x_sum / [llength $group]}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr shared_ties
    }
  }
}

# ties and buffers left with no load
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {[dict exists $tie_masters $master_name]} {
      set output [$inst findITerm [dict get $tie_masters $master_name]]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL" || [constant_of [$input getNet]] eq ""} continue
    } else {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed_cells
    set unloaded 1
  }
}
puts "macro_ties: $shared_ties shared tie cells on the macros' tied pins, $removed_cells unloaded tie cells and buffers removed"
