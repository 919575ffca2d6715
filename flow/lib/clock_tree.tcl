proc define_timing_scenes {} {
  read_liberty $::env(CELL_LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
  foreach scene {slow fast} {
    set libraries {}
    foreach variable {CELL_LIB SRAM_LIB} {
      lappend libraries [file rootname [file tail $::env(${variable}_[string toupper $scene])]]
    }
    define_scene $scene -liberty $libraries
  }
}

# Routing layers and the share of each layer that global routing keeps free, the same for the estimates of the
# clock tree stage as for routing. Nets of the spine and ribs reach no register, so -clock keeps them on the two
# upper signal layers.
proc set_routing_resources {} {
  set_routing_layers -signal $::signal_layers -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Puts one buffer in front of the given load pins (iterms on one net) and returns the new instance.
proc drive_loads {name cell loads location} {
  set pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]
  sta::sta_to_db_inst $inst
}

# Drives an instance from the point start through a run of repeaters spread evenly along the straight line between
# them, and returns the first repeater.
proc repeater_run {name cell target start stages} {
  lassign [inst_centre $target] x_end y_end
  lassign $start x_start y_start
  set load $target
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set share [expr {($stage - 1.0) / $stages}]
    set location [list [expr {$x_start + ($x_end - $x_start) * $share}] [expr {$y_start + ($y_end - $y_start) * $share}]]
    set load [drive_loads ${name}_$stage $cell [list [input_iterm $load]] $location]
  }
  return $load
}

# The loads of a clock net, split into register clock pins (flops and macros) and the cells that pass the clock on
# (buffers, inverters, delay cells and clock gates). Other loads, such as the test clock mux, end the tree here.
proc clock_loads {net} {
  set sinks {}
  set stages {}
  foreach iterm [input_iterms $net] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      lappend stages [$iterm getInst]
    }
  }
  list $sinks $stages
}

proc clock_sinks {net} {
  lassign [clock_loads $net] sinks stages
  foreach stage $stages {
    lappend sinks {*}[clock_sinks [[output_iterm $stage] getNet]]
  }
  return $sinks
}

proc clock_stages {net} {
  lassign [clock_loads $net] sinks stages
  set found $stages
  foreach stage $stages {
    lappend found {*}[clock_stages [[output_iterm $stage] getNet]]
  }
  return $found
}

# Splits the loads of every clock net over the fanout limit into groups by place, each driven by a buffer of its
# own. The tree builder leaves nets of ten registers or fewer as they are.
proc limit_clock_fanout {clock_net limit {cell sg13g2_buf_8}} {
  set split 0
  foreach net [concat [list $clock_net] [lmap stage [clock_stages $clock_net] { [output_iterm $stage] getNet }]] {
    set loads [input_iterms $net]
    if {[llength $loads] <= $limit} continue
    set loads [lsort -real -index 1 [lmap iterm $loads { list $iterm {*}[inst_centre [$iterm getInst]] }]]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      drive_loads clock_split $cell [lmap load $group { lindex $load 0 }] [list $x $y]
      incr split
    }
  }
  return $split
}

# Sizes each buffer of the ungated tree, from the root down to the gates, to the smallest cell that keeps its output
# slew within the limit. Most taps drive one to three gates or a branch driver, for which a buf_4 or buf_16 runs at
# every edge with several times the internal power needed.
proc size_clock_drivers {net slew_limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  lassign [clock_loads $net] sinks stages
  foreach stage $stages {
    set master [[$stage getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} continue
    if {[lsearch $sizes $master] > 0} {
      set name [$stage getName]
      set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      foreach cell [lrange $sizes 0 [expr {[lsearch $sizes $master] - 1}]] {
        replace_cell $name $cell
        if {[get_property $pin slew_max_rise] <= $slew_limit} {
          incr resized
          break
        }
        replace_cell $name $master
      }
    }
    incr resized [size_clock_drivers [[output_iterm $stage] getNet] $slew_limit]
  }
  return $resized
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# The least time by which the sinks below a net could still be delayed without passing their targets, where the
# target of a sink is looked up by the proc named in target.
proc room_below {net target} {
  set room ""
  foreach iterm [clock_sinks $net] {
    set free [expr {[$target $iterm] - [late_arrival $iterm]}]
    if {$room eq "" || $free < $room} { set room $free }
  }
  return $room
}

# Delays each branch of the clock tree below net by as much as its sinks allow, from the root down. The delay cells
# go between the stage that drives the branch and a buffer put in to drive the branch's loads, so that no net that
# other branches hang from is changed. steps lists the delay cells, longest first, each with its delay. A cell that
# overshoots by more than a few picoseconds is changed for the next shorter one, or taken out.
proc feeds_clock_gate {net} {
  lassign [clock_loads $net] sinks stages
  foreach stage $stages {
    if {[string match sg13g2_slgcp* [[$stage getMaster] getName]]} { return 1 }
  }
  foreach stage $stages {
    if {[feeds_clock_gate [[output_iterm $stage] getNet]]} { return 1 }
  }
  return 0
}

proc balance_branches {net target steps} {
  lassign [clock_loads $net] sinks stages
  foreach stage $stages {
    set branch [[output_iterm $stage] getNet]
    set room [room_below $branch $target]
    # A branch gets a driver of its own only where it has more room than that driver takes. The driver only
    # separates the branch for its delay cells, so a small one serves. At buf_16 the drivers of one layout drew
    # a fifth of the block's power, every cycle, gated or not.
    # A net with clock gates below it is never delayed. The gates are delayed below them instead, where the
    # delay cells stop with the gate, because above them 19 drivers and their delay cells drew an eighth of the
    # idle power.
    if {$room ne "" && $room > 0.12 && ![feeds_clock_gate $branch]} {
      set driver [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm [input_iterms $branch] { sta::db_to_sta_pin $iterm }] \
        -location [inst_centre $stage] -buffer_name clock_branch -net_name clock_branch]
      set room [room_below $branch $target]
      if {$room < -0.03} {
        remove_buffers [list $driver]
        set room ""
      }
      while {$room ne ""} {
        set fitting {}
        foreach {cell delay} $steps {
          if {$delay < $room + 0.02} { lappend fitting $cell }
        }
        if {![llength $fitting]} break
        set delay [insert_buffer -buffer_cell [lindex $fitting 0] -load_pins [get_pins -of_objects $driver -filter "direction == input"] \
          -location [inst_centre $stage] -buffer_name clock_delay -net_name clock_delay]
        set left [room_below $branch $target]
        while {$left < -0.03 && [llength $fitting] > 1} {
          set fitting [lrange $fitting 1 end]
          replace_cell [get_full_name $delay] [lindex $fitting 0]
          set left [room_below $branch $target]
        }
        if {$left < -0.03} {
          remove_buffers [list $delay]
          break
        }
        incr ::clock_delay_cells
        set room $left
      }
    }
    balance_branches $branch $target $steps
  }
}

proc clock_arrivals {clock_net} {
  set arrivals {flops {} macros {}}
  foreach iterm [clock_sinks $clock_net] {
    dict lappend arrivals [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "flops"}] [late_arrival $iterm]
  }
  return $arrivals
}

proc clock_target {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] ? $::macro_target : $::flop_target}
}

# Brings every flop up to the latest one and every macro to lead ahead of the mean flop arrival, which the macro
# inputs need for their hold time and the read path for its setup. Later passes take up what the first left. The
# cells of the clock network are held by dont_touch outside this proc.
proc balance_clock {clock_net {lead 0.3}} {
  # delays at the slow corner, driving one clock buffer
  set steps {sg13g2_dlygate4sd3_1 0.70 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_1 0.12 sg13g2_buf_4 0.08}
  set names [lmap inst [clock_stages $clock_net] { $inst getName }]
  unset_dont_touch $names
  set ::clock_delay_cells 0
  set ::flop_target [tcl::mathfunc::max {*}[dict get [clock_arrivals $clock_net] flops]]
  foreach pass {1 2 3} {
    set flops [dict get [clock_arrivals $clock_net] flops]
    set ::macro_target [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $lead}]
    balance_branches $clock_net clock_target $steps
  }
  set_dont_touch [lmap inst [clock_stages $clock_net] { $inst getName }]
  puts "balance_clock: $::clock_delay_cells delay cells added"
}

proc report_clock_arrivals {stage clock_net} {
  set arrivals [clock_arrivals $clock_net]
  set line "$stage: clock arrivals, late at the slow corner:"
  foreach kind {flops macros} {
    set values [dict get $arrivals $kind]
    append line [format " %s %.3f to %.3f ns, mean %.3f ns;" $kind [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  puts [string trimright $line ";"]
}

# resistance of each cut layer in the kit's technology LEF
proc lef_cut_resistances {} {
  set file [open $::env(TECH_LEF)]
  regsub -all -line {#.*$} [read $file] "" text
  close $file
  set found {}
  foreach {block name body} [regexp -all -inline -line -- {^LAYER (\S+)\s*$((?:\n(?!END ).*)*)} $text] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {RESISTANCE\s+(\S+)\s*;} $body -> ohms]} {
      dict set found $name $ohms
    }
  }
  if {![dict exists $found Via1]} {
    error "lef_cut_resistances: $::env(TECH_LEF) gives no resistance for Via1"
  }
  return $found
}

# Extracts the routed wires with the kit's rules. The platform's RC settings put a tenth of the kit's via
# resistance into the database (2 ohm for Via1 to Via4), which left the resistance of long nets at a third to a
# half of the sign-off's. The extraction therefore takes the cut resistance of the technology LEF, as sign-off
# does, and the settings are put back afterwards for the estimates.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} [lef_cut_resistances] {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  set failed [catch {extract_parasitics -ext_model_file $::env(RC_RULES)} message options]
  foreach {layer ohms} $kept {
    $layer setResistance $ohms
  }
  if {$failed} {
    return -options $options $message
  }
}

# Copies a nominal SPEF with its capacitance scaled, the spread that sign-off puts on the kit's nominal rules.
# Resistance is the same at every corner, as at sign-off.
proc write_scaled_spef {nominal path scale} {
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "write_scaled_spef: $nominal does not give its capacitance in pF"
  }
  set file [open $path w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
}

# Extracts the routed wires, writes one SPEF a scene and reads each into its scene.
proc extract_scenes {name} {
  file mkdir $::build_dir/parasitics
  extract_routed
  set nominal $::build_dir/parasitics/$name.spef
  write_spef $nominal
  foreach {scene scale} {slow 1.12 fast 0.88} {
    set path $::build_dir/parasitics/${name}_$scene.spef
    write_scaled_spef $nominal $path $scale
    read_spef -corner $scene $path
  }
}

proc report_scenes {stage} {
  foreach scene {slow fast} {
    puts [format "%s: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
