set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_count 8

# Distance of grid point (x, y) along a Hilbert curve over a 1024 x 1024 grid, so that flops that follow each
# other on the curve also lie near each other.
proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops, with each synchronizer's first stage tied to its second
# The first stage may drive nothing but the second, so the pair is stitched first stage then second, and no
# chain ends between them.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  dict set flops [$inst getName] $inst
}
set units {}
dict for {name inst} $flops {
  if {[string match *sync*.u_stage_2 $name]} continue
  set members [list $inst]
  if {[string match *sync*.u_stage_1 $name]} {
    set second [regsub {u_stage_1$} $name u_stage_2]
    if {![dict exists $flops $second]} { error "stitch: $name has no second stage" }
    lappend members [dict get $flops $second]
  }
  set box [$inst getBBox]
  set x [expr {int(1023.0 * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx])}]
  set y [expr {int(1023.0 * (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy])}]
  lappend units [list [hilbert_index [expr {min(1023, max(0, $x))}] [expr {min(1023, max(0, $y))}]] $members]
}
set units [lsort -integer -index 0 $units]

# Cut the curve into chains of equal length, or one flop longer. A pair that would straddle a cut waits for the
# next chain, and the next single flop takes its place.
set flop_count [dict size $flops]
set short_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short_length + ($chain < $long_chains)}]
  set members {}
  while {[llength $members] < $length} {
    set room [expr {$length - [llength $members]}]
    set position 0
    while {[llength [lindex $units $position 1]] > $room} {
      if {[incr position] >= [llength $units]} { error "stitch: no flop left to fill chain $chain" }
    }
    lappend members {*}[lindex $units $position 1]
    set units [lreplace $units $position $position]
  }
  lappend chains $members
}

# Each chain runs from its scan_in port through the SCD and Q pins of its flops to its scan_out port. The net of
# the scan_out port, tied low until now, is dropped with its driver, and the port joins the last flop's Q net.
set chain 0
foreach members $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  $port disconnect
  $port connect $previous
  if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  puts "stitch: chain $chain, [llength $members] flops, from [[lindex $members 0] getName] to\
    [[lindex $members end] getName]"
  incr chain
}
