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
  tie_0 sg13g2_tielo
  tie_1 sg13g2_tielo
  tie_2 sg13g2_tielo
  tie_3 sg13g2_tielo
}

# Each tie_N cell drives the tie-off net spare_CLUSTER_low_N, which holds at most this many input pins, so that no
# tie net exceeds the kit's default fanout limit. The inputs fill the nets in the order of the kinds above.
set spare_tie_pins 8

# tie-off nets of a cluster, by their number
proc spare_tie_nets {cluster} {
  set block [ord::get_db_block]
  set nets {}
  foreach {kind cell} $::spare_kinds {
    if {![regexp {^tie_(\d+)$} $kind -> index]} continue
    lappend nets [$block findNet spare_${cluster}_low_$index]
  }
  return $nets
}

# Stops the stage if any spare cell, its tie nets or a metal revision tie cell is no longer as the spare step
# made it: same master, inputs on the cluster's tie nets, each net driven by its tie cell alone and holding at most
# spare_tie_pins inputs, outputs open and dont_touch on all but the flops.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set problems {}
  set property [odb::dbIntProperty_find $block spare_clusters]
  if {$property eq "NULL"} {
    error "$stage: the database does not record its spare clusters"
  }
  set clusters [$property getValue]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set nets [spare_tie_nets $cluster]
    if {"NULL" in $nets} {
      lappend problems "cluster $cluster has lost a tie-off net"
      continue
    }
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
        set net [$iterm getNet]
        if {[regexp {^tie_(\d+)$} $kind -> index] && [$iterm isOutputSignal]} {
          if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low_$index"} {
            lappend problems "$name does not drive spare_${cluster}_low_$index"
          }
        } elseif {[$iterm isInputSignal]} {
          if {$net ni $nets} { lappend problems "$name/[[$iterm getMTerm] getName] is on no tie-off net of cluster $cluster" }
          incr tied
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
          lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
    set pins 0
    foreach net $nets {
      if {![$net isDoNotTouch]} { lappend problems "net [$net getName] lost dont_touch" }
      set inputs [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
      if {$inputs > $::spare_tie_pins} { lappend problems "net [$net getName] holds $inputs inputs" }
      incr pins $inputs
    }
    if {$pins != $tied} { lappend problems "the tie-off nets of cluster $cluster hold $pins inputs, not $tied" }
  }
  if {[$block findInst spare_${clusters}_tie_0] ne "NULL"} { lappend problems "more than $clusters spare clusters" }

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
