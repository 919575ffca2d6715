set spare_kinds {
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and_or sg13g2_a21o_1
  or_and sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf_0 sg13g2_buf_2
  buf_1 sg13g2_buf_2
  delay sg13g2_dlygate4sd3_1
  diode sg13g2_antennanp
  tiehi sg13g2_tiehi
  tielo sg13g2_tielo
  flop_0 sg13g2_sdfrbpq_1
  flop_1 sg13g2_sdfrbpq_1
  tie sg13g2_tielo
}

# Stops the stage if any spare cell, its tie net or a metal revision tie cell is no longer as the spare step
# made it: same master, inputs on the cluster's tie net, outputs open and dont_touch on all but the flops.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set problems {}
  set property [odb::dbIntProperty_find $block spare_clusters]
  if {$property eq "NULL"} {
    error "$stage: the database does not record its spare clusters"
  }
  set clusters [$property getValue]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set low [$block findNet spare_${cluster}_low]
    if {$low eq "NULL"} {
      lappend problems "net spare_${cluster}_low is gone"
      continue
    }
    if {![$low isDoNotTouch]} { lappend problems "net spare_${cluster}_low lost dont_touch" }
    set tied 0
    foreach {kind cell} $::spare_kinds {
      set name spare_${cluster}_$kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name is gone"
        continue
      }
      if {[[$inst getMaster] getName] ne $cell} { lappend problems "$name is [[$inst getMaster] getName], not $cell" }
      if {[$inst isDoNotTouch] != ![string match flop_* $kind]} { lappend problems "$name has dont_touch [$inst isDoNotTouch]" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
          if {[$iterm getNet] ne $low} { lappend problems "$name/[[$iterm getMTerm] getName] is not on spare_${cluster}_low" }
          incr tied
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend problems "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
        }
      }
    }
    set pins [llength [lmap iterm [$low getITerms] { if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue; set iterm }]]
    if {$pins != $tied} { lappend problems "net spare_${cluster}_low has $pins pins, not $tied" }
  }
  if {[$block findNet spare_${clusters}_low] ne "NULL"} { lappend problems "more than $clusters spare clusters" }

  for {set bit 0} {$bit < 8} {incr bit} {
    foreach kind {low high} {
      set name "u_regs.u_metal_revision.g_bit\[$bit\].u_tie_$kind"
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name is gone"
      } elseif {![$inst isDoNotTouch]} {
        lappend problems "$name lost dont_touch"
      }
    }
  }

  foreach problem [lrange $problems 0 9] { puts "$stage: spare problem: $problem" }
  if {[llength $problems]} {
    error "$stage: [llength $problems] spare problems"
  }
  puts "$stage: $clusters spare clusters and 16 metal revision ties as created"
}
