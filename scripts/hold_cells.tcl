# Hold delay cells of a database, counted by the endpoints that each chain of them ends at: a flop's data or scan
# input, a macro input bus, other logic or a port, and for the macros' data inputs by macro. The repair names its
# cells hold*. A report, with no limit; it stops when its input is missing or holds no hold cell.
foreach name {DATABASE OUT TECH_LEF CELL_LEF SRAM_LEF} {
  if {![info exists ::env($name)]} { error "hold_cells: $name is not set" }
}
if {![file isfile $::env(DATABASE)]} { error "hold_cells: $::env(DATABASE) is missing" }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }
proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}
proc loads {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend result $sink }
    }
    foreach bterm [[$iterm getNet] getBTerms] { lappend result $bterm }
  }
  return $result
}

# a chain starts at a hold cell that no hold cell drives
set total 0
set total_area 0.0
set counts {}
set by_macro {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set total_area [expr {$total_area + [area $inst]}]
  set head 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} { set head 0 }
    }
  }
  if {!$head} continue
  set chain [list $inst]
  set ends {}
  set macros {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    foreach load [loads [lindex $chain $i]] {
      if {[$load getName] ne "" && [catch {$load getInst}]} {
        lappend ends port
        continue
      }
      set other [$load getInst]
      if {[is_hold $other]} {
        if {$other ni $chain} { lappend chain $other }
        continue
      }
      set master [[$other getMaster] getName]
      set pin [[$load getMTerm] getName]
      regsub {\[\d+\]$} $pin {} pin
      if {[string match RM_* $master]} {
        lappend ends "macro $pin"
        if {$pin eq "A_DIN"} { lappend macros [$other getName] }
      } elseif {[string match *dfrbp* $master]} {
        lappend ends "flop $pin"
      } else {
        lappend ends logic
      }
    }
  }
  set ends [lsort -unique $ends]
  set key [expr {[llength $ends] == 1 ? [lindex $ends 0] : "several: [join $ends {, }]"}]
  set chain_area 0.0
  foreach cell $chain { set chain_area [expr {$chain_area + [area $cell]}] }
  dict incr counts $key [llength $chain]
  foreach macro [lsort -unique $macros] { dict incr by_macro $macro [llength $chain] }
}
if {$total == 0} { error "hold_cells: $::env(DATABASE) holds no hold cell" }

set file [open $::env(OUT) w]
puts $file [format "hold cells of %s: %d cells, %.0f um2" $::env(DATABASE) $total $total_area]
puts $file "cells by the endpoints of their chain"
foreach key [lsort [dict keys $counts]] {
  puts $file [format "  %-60s %5d" $key [dict get $counts $key]]
}
puts $file "cells on chains that end at a macro's A_DIN, by macro"
foreach macro [lsort [dict keys $by_macro]] {
  puts $file [format "  %-60s %5d" $macro [dict get $by_macro $macro]]
}
close $file
puts "hold_cells: $total cells, written to $::env(OUT)"
