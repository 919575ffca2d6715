proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

set insertion_limit [setting INSERTION_LIMIT 3.0]
set skew_limit [setting SKEW_LIMIT 0.6]
set corner [string toupper [setting CORNER slow]]

if {[catch {
  foreach variable [list TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_$corner SRAM_LIB_$corner DEF SPEF] {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      error "$variable does not name a readable file"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(CELL_LIB_$corner)
  read_liberty $::env(SRAM_LIB_$corner)
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc [setting SDC constraints/func.sdc]
  read_spef $::env(SPEF)
} message]} {
  fail "cannot run: $message"
}

# The limits are checked on the late arrivals, derate included, which is the safe side of the sign-off measure.
# The mean is also given at the midpoint of early and late, from which the port budgets count.
set arrivals {}
set midpoints {}
# Spare flops keep their clock on their cluster's tie-off until a metal fix uses one, so an unused spare is
# left out by name. A used one is reached by its clock and counts like any other flop.
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {![llength $clocks] && [string match {spare_*_flop_*} $inst_name]
      && [string match {spare_*_low_*} [get_full_name [get_nets -of_objects $pin]]]} {
    incr spare_flops
    continue
  }
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0 || $arrival > 1e6} {
    fail "[get_full_name $pin] has no propagated arrival"
  }
  set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "macros" : "flops"}]
  dict lappend arrivals [lindex $clocks 0] $kind $arrival
  set early [get_property $pin arrival_min_rise]
  dict lappend midpoints [lindex $clocks 0] $kind [expr {($early + $arrival) / 2}]
}

set failures 0
foreach clock {core_clk reg_clk} {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
  }
  set flops {}
  set macros {}
  foreach {kind arrival} [dict get $arrivals $clock] {
    lappend $kind $arrival
  }

  set middle_flops {}
  set middle_macros {}
  foreach {kind arrival} [dict get $midpoints $clock] {
    lappend middle_$kind $arrival
  }

  set all [concat $flops $macros]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %s corner, insertion %.3f to %.3f ns, skew %.3f ns over %d pins" $clock [string tolower $corner] \
    $earliest $latest $skew [llength $all]]
  foreach kind {flops macros} {
    set values [set $kind]
    if {![llength $values]} continue
    set middle [set middle_$kind]
    puts [format "%-8s %5d %-6s %.3f to %.3f ns, mean %.3f ns late, %.3f ns midway" $clock [llength $values] $kind \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
  }

  if {$latest > $insertion_limit} {
    puts [format "check_clock_tree: %s insertion %.3f ns is over the limit of %.3f ns" $clock $latest $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "check_clock_tree: %s skew %.3f ns is over the limit of %.3f ns" $clock $skew $skew_limit]
    incr failures
  }
}

if {$failures} {
  fail "$failures figure(s) over their limits"
}
puts "check_clock_tree: $spare_flops unused spare flops left out"
puts "check_clock_tree: PASS"
