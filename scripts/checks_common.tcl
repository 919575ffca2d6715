package require json

set check_name [file tail $::argv0]
set repository [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts stderr "$::check_name: FAIL: $message"
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set (the make targets set it from tools/checks.mk)"
  }
  return $::env($variable)
}

# a command line from the environment, whose program must be installed
proc tool {variable} {
  set words [setting $variable]
  if {[auto_execok [lindex $words 0]] eq ""} {
    fail "[lindex $words 0], named by $variable, is not installed"
  }
  return $words
}

proc cell_models {} {
  set words [setting CHECK_CELL_MODELS]
  foreach word $words {
    if {[string match *.v $word] && ![file isfile $word]} {
      fail "cell model $word is missing"
    }
  }
  return $words
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return [file normalize $path]
}

# The design file of the speed grade that a check runs at: DESIGN_FILE, from the project's root, else design.json
# (the 137 MHz grade).
proc design_file {} {
  if {[info exists ::env(DESIGN_FILE)] && [string trim $::env(DESIGN_FILE)] ne ""} {
    return [need_file [file join $::repository $::env(DESIGN_FILE)]]
  }
  return [need_file [file join $::repository design.json]]
}

proc design_entry {args} {
  set path [design_file]
  set file [open $path]
  set design [json::json2dict [read $file]]
  close $file
  if {![dict exists $design {*}$args]} {
    fail "[file tail $path] has no entry [join $args .]"
  }
  return [dict get $design {*}$args]
}

# an entry that a design file may leave out, else empty
proc design_optional {args} {
  set file [open [design_file]]
  set design [json::json2dict [read $file]]
  close $file
  expr {[dict exists $design {*}$args] ? [dict get $design {*}$args] : {}}
}

# the defines of the design file's RTL and testbench, as options of the simulator
proc bench_defines {} {
  set option [setting CHECK_DEFINE]
  set options {}
  foreach name [concat [design_optional defines] [design_optional bench defines]] {
    lappend options $option $name
  }
  return $options
}

# The check harnesses take the top, the macro and its address width from the design file.
proc macro_rows {} {
  set macro [lindex [design_entry macros] 0]
  if {![regexp {_1P_(\d+)x\d+_} $macro -> rows]} {
    fail "the macro name $macro gives no row count"
  }
  return $rows
}

proc harness_defines {} {
  set option [setting CHECK_DEFINE]
  set row_bits 0
  while {(1 << $row_bits) < [macro_rows]} { incr row_bits }
  list $option SSP_TOP=[design_entry top] $option SSP_MACRO=[lindex [design_entry macros] 0] \
    $option SSP_ROW_BITS=$row_bits
}

# include folders of the design file's RTL, as options of the simulator
proc design_includes {} {
  set option [setting CHECK_INCLUDE]
  set options {}
  foreach path [design_entry inc] {
    lappend options $option [file join $::repository $path]
  }
  return $options
}

# core_clk's period in the design file; the SDC files read it as CORE_PERIOD_NS, which is set to it here.
proc core_period {} {
  foreach clock [design_entry clocks] {
    if {[dict get $clock port] eq "core_clk"} {
      set period [dict get $clock period_ns]
      set ::env(CORE_PERIOD_NS) $period
      return $period
    }
  }
  fail "[file tail [design_file]] names no core_clk"
}

# The display testbench runs with the main testbench's files, less the file of the main top.
set display_bench_top ssp_display_tb

proc display_bench_files {} {
  set main_top [design_entry bench top]
  set files {}
  foreach path [design_entry bench files] {
    if {[file rootname [file tail $path]] ne $main_top} {
      lappend files [need_file [file join $::repository $path]]
    }
  }
  lappend files [need_file [file join $::repository tb $::display_bench_top.sv]]
  return $files
}

# A netlist holds no package, so the RTL files that declare one go ahead of the testbench's files, which import
# them (the reference model takes the metal revision from the release package).
proc netlist_bench_packages {} {
  set files {}
  foreach path [design_entry files] {
    set path [need_file [file join $::repository $path]]
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*package\s+\w+\s*;} $text]} {
      lappend files $path
    }
  }
  return $files
}

proc show_tail {log {count 12}} {
  set file [open $log]
  set lines [split [string trimright [read $file]] \n]
  close $file
  foreach line [lrange $lines end-[expr {$count - 1}] end] {
    puts stderr "  $line"
  }
}

# Runs a command in the current folder under a time limit, with its output in log, and returns its exit
# code. A time-out or a crash fails the check at once.
proc run {seconds log args} {
  set program [file tail [lindex $args 0]]
  if {![catch {exec timeout $seconds {*}$args >& $log} message options]} {
    return 0
  }
  set code [dict get $options -errorcode]
  switch [lindex $code 0] {
    CHILDSTATUS {
      set status [lindex $code 2]
      if {$status == 124} {
        fail "$program timed out after $seconds s (log [file normalize $log])"
      }
      if {$status > 128} {
        show_tail $log
        fail "$program crashed with signal [expr {$status - 128}] (log [file normalize $log])"
      }
      return $status
    }
    CHILDKILLED {
      show_tail $log
      fail "$program was killed by [lindex $code 2] (log [file normalize $log])"
    }
    default {
      fail "$program could not be started: $message"
    }
  }
}
