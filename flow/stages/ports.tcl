set block [ord::get_db_block]

# Every signal port other than a clock keeps a buffer of its own. buffer_ports gave most of them one, and the
# scan outputs are wired to their last flops only now. All of them are kept under dont_touch, because timing
# repair took out the buffer of reg_rst_n, whose path has time to spare.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      continue
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setDoNotTouch 1
      continue
    }
  }
  set name port_buffer_$added
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block port_net_$added]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  $buffer setDoNotTouch 1
  incr added
}
puts "ports: $added port buffers added"
