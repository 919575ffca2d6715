proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  lsort -dictionary $names
}

# Places the ports in a row along one edge of the die, the first at start (um along the edge) and the rest at
# the given pitch, west to east on the north and south edges and north to south on the east and west edges.
proc place_pin_row {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
      east { set location [list [microns [$die xMax]] $position] }
      west { set location [list [microns [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$edge in {north south} ? $position + $pitch : $position - $pitch}]
  }
}

# Centres a row of ports on a point of the edge.
proc place_pin_group {names edge layer centre pitch} {
  set span [expr {([llength $names] - 1) * $pitch}]
  set start [expr {$edge in {north south} ? $centre - $span / 2.0 : $centre + $span / 2.0}]
  place_pin_row $names $edge $layer $start $pitch
}

# Mean height (um) of the pins of the named ports.
proc ports_height {names} {
  set heights {}
  foreach name $names {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend heights [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}
}
