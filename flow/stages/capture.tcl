set block [ord::get_db_block]

# Each capture register stands in the first row outside the halo, in line with the A_DOUT pin that it samples.
# A_DOUT drives it with no buffer, and the macro's Liberty allows A_DOUT 64 fF, which about 350 um of wire
# takes up; left to the placer, a few of them stood farther along the edge than that.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach macro [sram_instances] {
  set inst [lindex $macro 0]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set flop [$load getInst]
      set width [[$flop getMaster] getWidth]
      if {[$inst getOrient] eq "R0"} {
        set y [expr {[$box yMin] - [dbu $macro_halo] - $row_height}]
      } else {
        set y [expr {[$box yMax] + [dbu $macro_halo]}]
      }
      $flop setLocation [expr {$x - $width / 2}] $y
      incr moved
    }
  }
}
puts "capture: $moved capture registers placed in line with their A_DOUT pins"
