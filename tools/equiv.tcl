source [file join [file dirname [info script]] .. scripts checks_common.tcl]
set check_name equiv

if {[llength $argv] != 2} {
  fail "usage: tclsh tools/equiv.tcl NETLIST WORK_DIR"
}
lassign $argv netlist work
set netlist [need_file $netlist]
set cell_lib [need_file [setting CELL_LIB_SLOW]]
set sram_lib [need_file [setting SRAM_LIB_SLOW]]
set hints [file normalize [setting EQUIV_HINTS]]
if {![file isdirectory $hints]} {
  fail "the synthesis stages $hints are missing"
}
set budget [setting EQUIV_BUDGET]
set top [design_entry top]
set rtl_files [lmap path [design_entry files] { need_file [file join $repository $path] }]
set includes {}
foreach path [design_entry inc] {
  lappend includes -I [file join $repository $path]
}
set clocks [lmap clock [design_entry clocks] { dict get $clock port }]
foreach program {gatesyn eqcheck} {
  if {[auto_execok $program] eq ""} {
    fail "$program is not installed"
  }
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
file mkdir $work
set work [exec realpath $work]
cd $work
file delete -force in job.yaml report.json eqcheck.log
file mkdir in

# reference, without the outputs that only the netlist drives
set parameters {}
foreach assignment [setting RTL_PARAMETERS] {
  lappend parameters -G $assignment
}
set removed {}
foreach port [setting EQUIV_ADDED_OUTPUTS] {
  lappend removed --remove-port $port
}
set status [run 600 reference.log gatesyn ref --threads [setting THREADS] --top $top --lib $cell_lib --lib $sram_lib \
  {*}$parameters {*}$includes {*}$removed --findings in/reference.findings -o in/reference.v {*}$rtl_files]
if {$status || ![file isfile in/reference.v]} {
  show_tail reference.log
  fail "the reference could not be written (log $work/reference.log)"
}
set file [open in/reference.findings]
set unknowns 0
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    stop {
      fail "the reference was refused: $line"
    }
    x - undriven - z {
      incr unknowns
    }
  }
}
close $file

# netlist copy
set edit [list [file join $repository scripts edit_netlist] $netlist in/netlist.v]
foreach port [setting EQUIV_ADDED_OUTPUTS] {
  lappend edit -drop-output $port
}
if {[catch {exec {*}$edit >& edit.log}]} {
  show_tail edit.log
  fail "the netlist copy could not be written (log $work/edit.log)"
}
file copy $hints in/hints

# job
set constants {}
foreach assignment [setting EQUIV_HOLD] {
  lassign [split $assignment =] port value
  lappend constants "$port: $value"
}
set file [open job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $file "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $file "verilog_design1_top: '$top'"
puts $file "verilog_design2_top: '$top'"
puts $file "liberty_files: \['$cell_lib', '$sram_lib'\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \[[join $clocks {, }]\]"
# Two asynchronous clocks need the pulse rule off. Glitches and crossings are left to the sign-off checks.
puts $file "control_rule: off"
puts $file "constants: {[join $constants {, }]}"
if {[info exists ::env(EQUIV_RESET)] && [string trim $::env(EQUIV_RESET)] ne ""} {
  set resets {}
  foreach assignment $::env(EQUIV_RESET) {
    lassign [split $assignment =] port value
    lappend resets "$port: $value"
  }
  puts $file "reset: {[join $resets {, }]}"
  puts $file "reset_cycles: [setting EQUIV_RESET_CYCLES]"
  # core_clk and reg_clk tick apart, so the reset counts rounds in which each clock ticks
  puts $file "settle_on: each_clock"
}
puts $file "hints: \['in/hints'\]"
puts $file "budget_wall_s: $budget"
puts $file "threads: [setting THREADS]"
puts $file "report_json: report.json"
puts $file "log_file: eqcheck.log"
close $file

# proof
set status [run [expr {$budget + 300}] proof.log eqcheck --config job.yaml]
set verdict ""
set file [open proof.log]
while {[gets $file line] >= 0} {
  if {[regexp {Verdict: (.*)$} $line -> found]} {
    set verdict $found
  }
}
close $file
set meaning [dict get {
  0 "equal" 1 "not equal" 2 "undecided" 3 "the netlist was refused" 4 "the job or the reference was refused"
  5 "the proof could not run"
} [expr {$status <= 5 ? $status : 5}]]
if {$status || ![string match EQUIVALENT* $verdict]} {
  show_tail proof.log 20
  set reason ""
  if {[file isfile report.json]} {
    set file [open report.json]
    catch {set reason [dict get [json::json2dict [read $file]] why]}
    close $file
    if {$reason ne ""} {
      set reason ", $reason"
    }
  }
  fail "$meaning, exit $status$reason (log $work/proof.log)"
}
puts "verdict: $verdict"
puts "unknown values in the RTL: $unknowns, which the netlist must match whatever they hold"
puts "equiv: PASS, $netlist equals the RTL"
