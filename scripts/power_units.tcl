read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Each unit is a list of name patterns, tried in the order given, so a unit inside another comes first.
set units $::env(POWER_UNITS)
set unit_cells [dict create]
foreach {unit patterns} $units {
  dict set unit_cells $unit 0
}

proc unit_by_name {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# clock network
# Cells that pass a clock on are found by following the clock nets from the ports. A gate and the tree below it
# are labelled with the unit that the gate belongs to.
set clock_branch [dict create]
proc follow_clock {net label} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::clock_branch $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} $master]} continue
    set below $label
    if {[string match sg13g2_slgcp* $master]} {
      set below "gated [unit_by_name $name]"
    } elseif {[string match sg13g2_mux2* $master]} {
      set below "reg_clk"
    }
    dict set ::clock_branch $name $below
    set out [output_net $inst]
    if {$out ne ""} { follow_clock $out $below }
  }
}
follow_clock [[$block findBTerm core_clk] getNet] "core_clk ungated"
follow_clock [[$block findBTerm reg_clk] getNet] "reg_clk"

# Standard cells that the layout added carry no unit in their names. Such a cell takes the unit that drives most
# of its inputs, found by walking back through other cells of the same kind. A walk that reaches a port ends
# in the top level, and a cell without inputs takes the unit of its first load.
set walked [dict create]
proc unit_by_nets {inst} {
  set name [$inst getName]
  if {[dict exists $::walked $name]} { return [dict get $::walked $name] }
  dict set ::walked $name top
  set votes [dict create]
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
      dict incr votes top
    } else {
      dict incr votes [cell_unit $driver]
    }
  }
  if {![dict size $votes]} {
    set out [output_net $inst]
    if {$out ne ""} {
      foreach other [$out getITerms] {
        if {[$other isInputSignal]} {
          dict incr votes [cell_unit [$other getInst]]
          break
        }
      }
    }
  }
  set unit top
  set most 0
  dict for {candidate count} $votes {
    if {$count > $most} {
      set unit $candidate
      set most $count
    }
  }
  dict set ::walked $name $unit
  return $unit
}

proc cell_unit {inst} {
  set name [$inst getName]
  if {[dict exists $::clock_branch $name]} { return clock_tree }
  set unit [unit_by_name $name]
  if {$unit ne ""} { return $unit }
  unit_by_nets $inst
}

# map
set file [open $::env(CELL_MAP) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    set unit top
    set group physical
    set how type
  } elseif {[dict exists $clock_branch $name]} {
    set unit clock_tree
    set group clock
    set how [dict get $clock_branch $name]
  } else {
    set unit [unit_by_name $name]
    set how name
    if {$unit eq ""} {
      set unit [unit_by_nets $inst]
      set how nets
    }
    if {[$master isBlock]} {
      set group macro
    } elseif {[$master isSequential]} {
      set group register
    } else {
      set group combinational
    }
  }
  if {[dict exists $unit_cells $unit]} { dict incr unit_cells $unit }
  puts $file [join [list $name $cell $unit $group $how] \t]
}
close $file

set empty {}
dict for {unit count} $unit_cells {
  if {$count == 0} { lappend empty $unit }
}
if {[llength $empty]} {
  puts "power_units: no cell matches the units [join $empty {, }]"
  exit 1
}
puts "power_units: [llength [$block getInsts]] cells mapped"
