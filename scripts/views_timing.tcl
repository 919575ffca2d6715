set design $::env(DESIGN)
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set result $::env(VIEW_RESULT)

proc worst_slack {direction port delay} {
  set worst ""
  foreach path [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is double -strict $slack] == 0} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB_[string toupper $corner])

if {$side eq "block"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  # The budgets count from the register nearest the mean arrival, as the constraints name it, early at one
  # end of a check and late at the other.
  set insertion {}
  if {[info commands at_mean_arrival] eq ""} { set clocks {} } else { set clocks [lmap clock [all_clocks] { get_name $clock }] }
  foreach clock $clocks {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set insertion $clock [list [mean_clock_arrival $clock] $early $late]
  }
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIBERTY)

  # The chip instantiates the block by its hand-off netlist's port list and joins every pin to a port of the
  # same name, so the block's constraints name the same ports.
  set file [open $::env(VIEW_NETLIST)]
  set header [read $file 20000]
  close $file
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);} $header]
  if {![llength $declarations]} { error "no port declarations in $::env(VIEW_NETLIST)" }
  set names {}
  set lines {}
  set connections {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file join [file dirname $result] ${design}_chip.v]
  set file [open $wrapper w]
  puts $file "module ${design}_chip ([join $names {, }]);"
  puts $file [join $lines \n]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_chip

  # The budgets count from the mean clock arrival at the block's registers, which the chip's tree matches. An
  # input delay is therefore moved later, and an output delay earlier, by the block's insertion at its
  # reference register, taken late where it makes the check tighter and early where it does.
  set insertion $::env(VIEW_INSERTION)
  rename set_input_delay ::views_input_delay
  rename set_output_delay ::views_output_delay
  proc shifted {arguments sign} {
    set clock ""
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set shifted {}
    set done 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-clock -reference_pin}} {
        if {$word eq "-clock"} { set clock [lindex $arguments $index+1] }
        lappend shifted $word [lindex $arguments [incr index]]
      } elseif {!$done && [string is double -strict $word]} {
        if {![dict exists $::insertion $clock]} { error "no insertion for the clock of: $arguments" }
        lassign [dict get $::insertion $clock] mean early late
        set late_side [expr {($sign > 0) == ($side eq "max")}]
        lappend shifted [expr {$word + $sign * ($late_side ? $late : $early)}]
        set done 1
      } else {
        lappend shifted $word
      }
    }
    return $shifted
  }
  proc set_input_delay {args} { ::views_input_delay {*}[shifted $args 1] }
  proc set_output_delay {args} { ::views_output_delay {*}[shifted $args -1] }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
}

set file [open $result w]
puts $file "corner $corner"
dict for {clock values} $insertion {
  puts $file [format "insertion %s %.4f %.4f %.4f" $clock {*}$values]
}

# The block's own timing credits the clock path that a port's register shares with the reference register.
# A chip's tree shares none of it, so the block is also timed without that credit, for the comparison.
set ports [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
if {![llength $ports]} { error "no ports in the design" }
set kinds {slack}
if {$side eq "block"} { lappend kinds slack_nocrpr }
foreach kind $kinds {
  set ::sta_crpr_enabled [expr {$kind eq "slack"}]
  foreach entry $ports {
    lassign $entry name port
    set direction [get_property $port direction]
    set figures {}
    foreach delay {max min} {
      set slack [worst_slack [expr {$direction eq "input" ? "from" : "to"}] $port $delay]
      if {$slack eq ""} { lappend figures none } else { lappend figures [format %.4f $slack] }
    }
    puts $file [format "%s %s %s %s %s" $kind $name $direction {*}$figures]
  }
}
close $file
puts "views_timing: $side $corner written to $result"
