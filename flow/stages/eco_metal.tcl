source flow/$::env(BLOCK)/setup.tcl
define_timing_scenes

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_SETTINGS)
set_routing_resources
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set eco $::env(ECO_NAME)
file mkdir $build_dir/reports $build_dir/final

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc stop {message} {
  puts "metal_eco: FAIL $message"
  exit 1
}

proc read_dict {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set plan [read_dict $::env(ECO_PLAN)]
set patch [read_dict $::env(ECO_CELLS)]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { stop "no instance $name in the base layout" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stop "[$inst getName] has no pin $pin" }
  return $iterm
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc load_count {net} {
  llength [input_iterms $net]
}

# base placement, which the ECO may not change
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# spare cells
# A spare is free while every input is on one of its cluster's tie-off nets, spare_CLUSTER_low_0 to _3.
proc spare_free {inst} {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_low_\\d+\$" [$net getName]]} { return 0 }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && ![regexp {^tie_\d+$} $kind]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
if {![dict size $spares]} {
  stop "the base layout has no spare cells"
}
set taken {}

proc take_spare {master point} {
  set best ""
  foreach inst [expr {[dict exists $::spares $master] ? [dict get $::spares $master] : {}}] {
    if {[dict exists $::taken [$inst getName]] || ![spare_free $inst]} continue
    set gap [distance [inst_centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { stop "no free spare $master left" }
  dict set ::taken [$best getName] $master
  return $best
}

# where the patch goes
set new_registers {}
foreach register [dict get $plan registers] {
  dict set new_registers [lindex $register 0] $register
}
set anchors {}
foreach output [dict get $plan outputs] {
  lassign $output port name pin
  if {![dict exists $new_registers $name]} { lappend anchors [inst_centre [find_inst $name]] }
}
foreach move [dict get $plan tie_moves] {
  lappend anchors [inst_centre [find_inst [lindex $move 0]]]
}
if {![llength $anchors]} {
  foreach name [dict keys $new_registers] {
    set module [join [lrange [split $name .] 0 end-1] .]
    foreach inst [$block getInsts] {
      if {[string match "${module}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend anchors [inst_centre $inst]
      }
    }
  }
}
set anchor [centre $anchors]
puts [format "metal_eco: patch centred at (%.1f, %.1f) um" {*}$anchor]

# spares for the new registers and the mapped cells
set flops {}
dict for {name register} $new_registers {
  dict set flops $name [take_spare [dict get $scan_twins [lindex $register 1]] $anchor]
}
set cells {}
foreach cell [dict get $patch cells] {
  lassign $cell local master pins
  dict set cells $local [list [take_spare $master $anchor] $pins]
}

# what each pin of the patch reads: its readers, for the choice among equal nets
set readers {}
dict for {local entry} $cells {
  lassign $entry inst pins
  foreach {pin signal} $pins {
    if {[[find_iterm $inst $pin] isInputSignal]} { dict lappend readers $signal [inst_centre $inst] }
  }
}
foreach output [dict get $plan outputs] {
  lassign $output port name pin
  set inst [expr {[dict exists $flops $name] ? [dict get $flops $name] : [find_inst $name]}]
  dict lappend readers $port [inst_centre $inst]
}
foreach assign [dict get $patch assigns] {
  lassign $assign target source
  if {[dict exists $readers $target]} {
    dict lappend readers $source {*}[dict get $readers $target]
  }
}

# Of the nets that carry an input's signal, the one nearest its readers whose fanout stays within the limit
# of 8 is taken. Nets on ports and clock nets are passed over.
set fanout_limit 8
proc nearest_net {names points} {
  set best ""
  set middle [centre $points]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    if {[load_count $net] + [llength $points] > $::fanout_limit} continue
    set gap ""
    foreach iterm [$net getITerms] {
      set here [inst_centre [$iterm getInst]]
      if {$gap eq "" || [distance $here $middle] < $gap} { set gap [distance $here $middle] }
    }
    if {$gap ne "" && ($best eq "" || $gap < $best_gap)} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

set signals {}
foreach input [dict get $plan inputs] {
  lassign $input port kind
  set points [expr {[dict exists $readers $port] ? [dict get $readers $port] : [list $anchor]}]
  if {$kind eq "register"} {
    set flop [dict get $flops [lindex $input 2]]
    dict set signals $port [list "new ${eco}_[$flop getName]_[lindex $input 3]" $flop [lindex $input 3]]
  } else {
    set net [nearest_net [lindex $input 2] $points]
    if {$net eq ""} { stop "no net for $port among [llength [lindex $input 2]] with room for its loads" }
    dict set signals $port [list $net]
  }
}

# Nets that the patch adds are named here and made only inside the incremental route.
proc patch_net {local} {
  if {![dict exists $::signals $local]} {
    dict set ::signals $local [list "new ${::eco}_$local"]
  }
  lindex [dict get $::signals $local] 0
}

proc made_net {net} {
  if {[lindex $net 0] ne "new"} { return $net }
  set block [ord::get_db_block]
  set found [$block findNet [lindex $net 1]]
  if {$found eq "NULL"} { set found [odb::dbNet_create $block [lindex $net 1]] }
  return $found
}
foreach assign [dict get $patch assigns] {
  lassign $assign target source
  if {[regexp {^1'b} $source]} { stop "constant patch output $target is not handled" }
  dict set signals $target [list [patch_net $source]]
}

# tie cells for the moved pins: the listed one nearest the pin, else the nearest tie of that level
proc tie_for {move} {
  lassign $move name pin level ties
  set here [inst_centre [find_inst $name]]
  set master [expr {$level eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set best ""
  foreach tie $ties {
    set inst [find_inst $tie]
    if {$best eq "" || [distance [inst_centre $inst] $here] < $best_gap} {
      set best $inst
      set best_gap [distance [inst_centre $inst] $here]
    }
  }
  if {$best eq ""} { set best [take_spare $master $here] }
  return $best
}

# clock leaf for a new register: a net below its gate that clocks registers, has room for one more load and
# lies nearest the flop. The tree has inverters, and every leaf that clocks the gate's rising-edge registers has
# the gate's polarity.
proc clock_leaf {gate_name flop} {
  set gate [find_inst $gate_name]
  set nets [list [[output_iterm $gate] getNet]]
  set best ""
  set here [inst_centre $flop]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lassign [clock_loads $net] sinks stages
    foreach stage $stages {
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$stage getMaster] getName]]} {
        lappend nets [[output_iterm $stage] getNet]
      }
    }
    if {![llength $sinks] || [load_count $net] >= $::fanout_limit} continue
    foreach iterm $sinks {
      set gap [distance [inst_centre [$iterm getInst]] $here]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} { stop "no leaf below $gate_name has room for another load" }
  return $best
}

# the edits as a list of {instance pin net}
set edits {}
foreach move [dict get $plan tie_moves] {
  lassign $move name pin
  set tie [tie_for $move]
  set net [[output_iterm $tie] getNet]
  if {$net eq "NULL"} {
    set net "new ${eco}_[$tie getName]"
    lappend edits [list $tie [[[output_iterm $tie] getMTerm] getName] $net]
  }
  lappend edits [list [find_inst $name] $pin $net]
}
dict for {local entry} $cells {
  lassign $entry inst pins
  foreach {pin signal} $pins {
    lappend edits [list $inst $pin [patch_net $signal]]
  }
}
foreach output [dict get $plan outputs] {
  lassign $output port name pin
  set inst [expr {[dict exists $flops $name] ? [dict get $flops $name] : [find_inst $name]}]
  lappend edits [list $inst $pin [patch_net $port]]
}
set leaves {}
dict for {name register} $new_registers {
  set flop [dict get $flops $name]
  set leaf [clock_leaf [lindex $register 2] $flop]
  dict set leaves $name $leaf
  lappend edits [list $flop CLK $leaf]
}
dict for {port signal} $signals {
  if {[llength $signal] == 3} {
    lappend edits [list [lindex $signal 1] [lindex $signal 2] [lindex $signal 0]]
  }
}

# timing before the edits, on the base wires
extract_scenes metal_eco_before
report_scenes metal_eco_before
set arrivals_before [clock_arrivals $clock_net]

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

proc slacks {label nets pins} {
  set figures {}
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [string match spare_*_low_* $name]} continue
    dict set figures "net $name" [list [path_slack -through [get_nets $name] -path_delay min -scenes fast] \
      [path_slack -through [get_nets $name] -path_delay max -scenes slow]]
  }
  foreach pin $pins {
    dict set figures "pin $pin" [list [path_slack -to [get_pins $pin] -path_delay min -scenes fast] \
      [path_slack -to [get_pins $pin] -path_delay max -scenes slow]]
  }
  return $figures
}

set moved_pins {}
set old_nets {}
foreach edit $edits {
  lassign $edit inst pin net
  set old [[find_iterm $inst $pin] getNet]
  if {![string match spare_* [$inst getName]]} {
    lappend moved_pins "[$inst getName]/$pin"
  }
  if {$old ne "NULL" && ![string match spare_*_low_* [$old getName]]} {
    lappend old_nets [$old getName]
  }
  if {[lindex $net 0] ne "new" && ![string match spare_*_low_* [$net getName]]} {
    lappend old_nets [$net getName]
  }
}
set before [slacks before [lsort -unique $old_nets] $moved_pins]

# the edits, within an incremental global route
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# The spares, their tie-off nets and the revision ties are held by dont_touch, which is lifted for the one edit
# and put back.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  foreach object $held { $object setDoNotTouch 1 }
}
set touched {}
global_route -start_incremental
foreach edit $edits {
  lassign $edit inst pin net
  set net [made_net $net]
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne $net} { rewire $iterm $net }
}

proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -skip_antennas -output_drc $::build_dir/reports/metal_eco_drc.rpt -verbose 1
}
reroute [dict values $touched]
puts "metal_eco: [dict size $touched] nets rerouted"

# Antennas are repaired with spare diodes alone: the nearest free one joins the net, which is routed again.
set diodes {}
for {set round 1} {$round <= 3} {incr round} {
  set report $build_dir/reports/metal_eco_antenna_$round.rpt
  if {![check_antennas -report_file $report]} break
  set file [open $report]
  set nets [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $file]]]
  close $file
  set violating {}
  foreach {match name} $nets { lappend violating $name }
  if {![llength $violating]} { stop "check_antennas counts violations that $report does not name" }
  global_route -start_incremental
  set again {}
  foreach name $violating {
    set net [$block findNet $name]
    set diode [take_spare sg13g2_antennanp [inst_centre [[lindex [$net getITerms] 0] getInst]]]
    set iterm [find_iterm $diode A]
    lappend again [$iterm getNet] $net
    rewire $iterm $net
    lappend diodes "[$diode getName] $name"
  }
  reroute $again
  foreach net $again { touch $net }
}

# Hold is repaired with spare delay cells alone: the nearest free one goes in front of the endpoint.
set hold_margin [setting ECO_HOLD_MARGIN 0.0]
extract_scenes metal_eco
set delays {}
for {set round 1} {$round <= 3} {incr round} {
  set failing {}
  foreach name [dict keys $touched] {
    if {[string match spare_*_low_* $name]} continue
    foreach path [find_timing_paths -through [get_nets $name] -path_delay min -scenes fast -group_path_count 10 \
        -slack_max $hold_margin] {
      lappend failing [get_full_name [get_property $path endpoint]]
    }
  }
  set failing [lsort -unique $failing]
  if {![llength $failing]} break
  global_route -start_incremental
  set again {}
  foreach pin_name $failing {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    set delay [take_spare sg13g2_dlygate4sd3_1 [inst_centre [$iterm getInst]]]
    set input [find_iterm $delay A]
    set output [output_iterm $delay]
    set delayed [odb::dbNet_create $block ${eco}_[$delay getName]]
    lappend again $net [$input getNet] $delayed
    rewire $input $net
    rewire $iterm $delayed
    rewire $output $delayed
    lappend delays "[$delay getName] $pin_name"
  }
  reroute $again
  foreach net $again { touch $net }
  extract_scenes metal_eco
}
report_scenes metal_eco

# checks: no cell added, removed or moved, a clean route, no antenna, no negative slack
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
  stop "negative slack after the ECO: setup [worst_slack -max -scene slow] ns, hold [worst_slack -min -scene fast] ns"
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] ||
      [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal_eco: [$inst getName] is new or has moved"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $placed]} {
  stop "the base cells changed ($changed new or moved, [expr {[dict size $placed] - [llength [$block getInsts]]}] fewer)"
}
detailed_route -check_only -output_drc $build_dir/reports/metal_eco_final_drc.rpt
set file [open $build_dir/reports/metal_eco_final_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $build_dir/reports/metal_eco_antenna.rpt]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] > $fanout_limit && ![string match spare_*_low_* $name]} {
    stop "$name drives [load_count $net] loads"
  }
}
puts "metal_eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
  stop "the route is not clean"
}

# new clock sinks against the insertion and skew limits and the fanout limit
set insertion_limit [setting ECO_INSERTION_LIMIT 3.0]
set skew_limit [setting ECO_SKEW_LIMIT 0.6]
set arrivals_after [clock_arrivals $clock_net]
set sink_lines {}
foreach {label arrivals} [list before $arrivals_before after $arrivals_after] {
  set all [concat [dict get $arrivals flops] [dict get $arrivals macros]]
  dict set skews $label [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts [format "metal_eco: core_clk %s: insertion %.3f to %.3f ns, skew %.3f ns over %d pins" $label \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [dict get $skews $label] [llength $all]]
}
dict for {name leaf} $leaves {
  set flop [dict get $flops $name]
  set insertion [late_arrival [find_iterm $flop CLK]]
  set line [format "%s as %s: clock %s, insertion %.3f ns, skew %.3f ns, fanout %d" $name [$flop getName] \
    [$leaf getName] $insertion [dict get $skews after] [load_count $leaf]]
  puts "metal_eco: $line"
  lappend sink_lines $line
  if {$insertion > $insertion_limit || [dict get $skews after] > $skew_limit || [load_count $leaf] > $fanout_limit} {
    stop "the new sink of $name misses its limits"
  }
}

# record
set after [slacks after [dict keys $touched] $moved_pins]
set file [open $build_dir/reports/metal_eco.rpt w]
puts $file "spares used"
dict for {name master} $taken {
  puts $file "  $name $master"
}
puts $file "tie moves"
foreach move [dict get $plan tie_moves] {
  puts $file "  [lindex $move 0]/[lindex $move 1] to level [lindex $move 2]"
}
puts $file "new registers"
dict for {name flop} $flops {
  puts $file "  $name on [$flop getName]"
}
puts $file "diodes"
foreach line $diodes { puts $file "  $line" }
puts $file "delay cells"
foreach line $delays { puts $file "  $line" }
puts $file "clock sinks"
foreach line $sink_lines { puts $file "  $line" }
puts $file "nets rerouted"
foreach name [lsort [dict keys $touched]] { puts $file "  $name" }
puts $file "slack in ns, hold at the fast corner and setup at the slow one, before and after"
foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $key] ? [dict get $before $key] : {- -}}]
  set new [expr {[dict exists $after $key] ? [dict get $after $key] : {- -}}]
  puts $file [format "  %-60s hold %8s %8s  setup %8s %8s" $key [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1]]
}
close $file

write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build_dir/final/$design.v
puts "metal_eco: [dict size $taken] spares used, [dict size $touched] nets rerouted, [llength $diodes] diodes, [llength $delays] delay cells"
