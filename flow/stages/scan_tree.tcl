set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# scan enable pins, and the buffers and inverter pairs that placement put before them
set sinks {}
set old_buffers {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend old_buffers $inst
      set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
      lappend nets [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
      lappend sinks $iterm
    } else {
      error "scan_tree: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach inst $old_buffers {
  set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
foreach iterm $sinks { $iterm disconnect }

# Splits points {x y payload} across their longer side, in proportion, into as few parts as hold no more than the
# limit each.
proc split_points {points limit {parts 0}} {
  if {$parts == 0} { set parts [expr {([llength $points] + $limit - 1) / $limit}] }
  if {$parts <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit $first_parts] \
    [split_points [lrange $sorted $cut end] $limit [expr {$parts - $first_parts}]]
}

# Each level puts a buffer at the middle of each cluster of up to 8 loads, the kit's fanout limit, so that the tree
# is equally deep wherever the flops lie. The tree is kept out of repair, which would otherwise rebuild it as
# chains. scan_en changes only while the clock is stopped and has the 40 ns shift period for its setup, so the
# leaves are buf_1 and the level above them buf_2, which keep their slews far inside the limit. buf_4 drives the
# long wires of the upper levels. With buf_4 leaves and buf_8 above, the tree took 10,600 um2.
set points {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
set buffer_count 0
set tree {}
while {1} {
  set clusters [split_points $points 8]
  set buffer_master [[ord::get_db] findMaster [lindex {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} [expr {min($level, 2)}]]]
  set next {}
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach point $cluster { [lindex $point 2] connect $net }
    lappend tree $buffer $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffer_count
  }
  puts "scan_tree: level $level, $index buffers"
  if {[llength $next] == 1} break
  set points $next
  incr level
}
[lindex $next 0 2] connect $port_net
foreach object $tree { $object setDoNotTouch 1 }
puts "scan_tree: $buffer_count buffers for [llength $sinks] scan enable pins, [llength $old_buffers] placement\
  buffers removed"
