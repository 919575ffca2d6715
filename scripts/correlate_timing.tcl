proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "correlate_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting CORNER]
set mode [setting MODE]
set result [setting RESULT]

if {[catch {
  foreach variable [list TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_[string toupper $corner] SRAM_LIB_[string toupper $corner] \
      DATABASE SPEF SDC] {
    if {![file readable [setting $variable]]} {
      error "$variable does not name a readable file: $::env($variable)"
    }
  }

  # one corner's libraries in the session, as for the timing views
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(CELL_LIB_[string toupper $corner])
  read_liberty $::env(SRAM_LIB_[string toupper $corner])
  read_db $::env(DATABASE)

  # The constraints place the port delays at the mean clock arrival, so the wires must be known before they are
  # read. The parasitics are read again afterwards, since the arrival search keeps the nets it reduced then.
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $::env(SPEF)

  set file [open $result.new w]
  puts $file "# endpoint slacks, mode $mode, corner $corner, parasitics [file normalize $::env(SPEF)]"
  set count 0
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set slack [$end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e-6} continue
      puts $file [format "slack\t%s\t%s\t%s\t%.6f" $side [$end check_role] [get_full_name [$end pin]] [expr {$slack * 1e9}]]
      incr count
    }
    puts $file [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  }
  puts $file "end\t$count"
  close $file
  file rename -force $result.new $result
} message]} {
  puts "correlate_timing: FAIL $message"
  exit 1
}
puts "correlate_timing: $mode $corner, $count endpoints in $result"
