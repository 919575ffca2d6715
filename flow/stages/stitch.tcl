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

# The clock port that reaches a flop in functional mode, traced back from its clock pin through buffers,
# inverters, clock gates (their clock input) and the register port's clock mux (its input A0, which test_mode
# at 0 selects).
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "stitch: the clock of [$inst getName] is open" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "stitch: the clock of [$inst getName] has no driver" }
    set cell [$driver getInst]
    set iterm ""
    foreach pin {A0 CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} { set iterm [$cell findITerm $pin]; break }
    }
    if {$iterm eq ""} { error "stitch: no clock input on [$cell getName] ([[$cell getMaster] getName])" }
  }
  error "stitch: the clock of [$inst getName] reaches no port"
}

# The scan ports are timed against core_clk. A chain that begins or ends on a flop of another clock turns the
# port path into a crossing, whose bound ignores clock latency; a Liberty view folds the block's own clock
# insertion into its arcs and cannot carry that bound. So each chain begins and ends on a core_clk flop: a unit
# in another clock's domain that would come first or last waits for a place further on.
set units [lmap unit $units {
  set clocks [lsort -unique [lmap flop [lindex $unit 1] { clock_source $flop }]]
  linsert $unit end [expr {$clocks eq "core_clk"}]
}]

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
    while {[llength [lindex $units $position 1]] > $room
           || (![lindex $units $position 2] && (![llength $members] || [llength [lindex $units $position 1]] == $room))} {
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
