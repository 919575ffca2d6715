proc move_to_loads {gate} {
  set points [lmap iterm [input_iterms [[$gate findITerm GCLK] getNet]] { lrange [$iterm getAvgXY] 1 2 }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set master [$gate getMaster]
  $gate setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

# lone banks
# Two banks of each display face one channel and the third faces the next one. A bank is lone when no other
# bank of its display has its pin edge within a channel's height of its own.
set edges {}
foreach macro [sram_instances] {
  lassign $macro inst display bank
  set box [$inst getBBox]
  dict set edges $display $bank [microns [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
}
set lone_banks {}
dict for {display banks} $edges {
  dict for {bank edge} $banks {
    set near 0
    dict for {other other_edge} $banks {
      if {$other != $bank && abs($edge - $other_edge) < 250.0} { set near 1 }
    }
    if {!$near} { dict set lone_banks $display $bank }
  }
}

# The clones join leaf nets of the scan enable tree, which is held until it is built again below.
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match scan_en_* [$net getName]]} { $net setDoNotTouch 0 }
}

# gates cloned for the lone banks
# The macro and collar gates of a display serve banks in two channels, and a gate moved to the centre of its
# loads stood between them, over a macro. Each gets a clone with the same clock, enable and test enable, which
# takes the lone bank's loads, so that both gates stand in the channel of their loads.
set cloned 0
dict for {display bank} $lone_banks {
  foreach {group pattern} [list macros "u_buffer_${display}?u_bank_${bank}?u_macro" \
      collars "u_buffer_${display}.u_collar_${bank}.*"] {
    set gate [$block findInst u_buffer_${display}.u_clock_gate_${group}.u_cell]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [input_iterms $gated_net] {
      if {![string match $pattern [[$iterm getInst] getName]]} continue
      set iterm
    }]
    if {![llength $loads]} { error "gates: [$gate getName] drives no pin of bank $bank" }
    set name [$gate getName]_bank_$bank
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    $clone setDoNotTouch [$gate isDoNotTouch]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType [$gated_net getSigType]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setPlacementStatus PLACED
    move_to_loads $clone
    move_to_loads $gate
    incr cloned
  }
}
puts "cts: $cloned clock gates cloned for the lone banks"

# scan enable tree again
# The gates and their clones now stand up to 600 um from the scan enable leaf that global placement gave them.
# The tree is built again for their new places, and its root buffer is again the port's buffer.
source flow/stages/scan_tree.tcl

# A leaf whose loads lie in two channels runs round a macro row, and two such buf_1 leaves drove 0.37 and 0.38 pF
# on the extracted wires against the cell's 0.30 pF. These leaves get a buf_2.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set widened 0
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_0_* [$inst getName]]} continue
  set heights [lmap iterm [input_iterms [[output_iterm $inst] getNet]] { lindex [inst_centre [$iterm getInst]] 1 }]
  if {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights] < 200.0} continue
  $inst setDoNotTouch 0
  $inst swapMaster $leaf_master
  $inst setDoNotTouch 1
  incr widened
}
puts "cts: $widened scan enable leaves across a macro row made buf_2"

# long gate enables
# A gate more than 100 um from the driver of its enable gets a buffer beside that driver, so that the enable
# logic does not drive the wire alone.
set enable_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm GATE]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [inst_centre $inst] gate_x gate_y
  lassign [inst_centre [$driver getInst]] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= 100.0} continue
  drive_loads gate_enable_[incr enable_buffers] sg13g2_buf_4 [list $enable] [list $driver_x $driver_y]
}
puts "cts: $enable_buffers gate enables buffered beside their drivers"
