set design $::env(DESIGN)
set build_dir $::env(BUILD)
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner's libraries in each session. With several corners loaded, a timing view took the slow corner's
# clock to output at the fast one.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB_[string toupper $corner])
read_liberty $::env(SRAM_LIB_[string toupper $corner])
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

read_db $build_dir/final/$design.odb
source $::env(RC_SETTINGS)

# The writers open a view with comment lines that name them and their version. Those above the first statement
# are dropped, so that a handed-off view depends on the layout alone and equals its committed copy byte for byte.
proc drop_header {path} {
  set file [open $path]
  set text [read $file]
  close $file
  while {1} {
    set text [string trimleft $text]
    if {[string match "#*" $text]} {
      set end [string first "\n" $text]
    } elseif {[string match "/\\**" $text]} {
      set end [string first "*/" $text]
      if {$end >= 0} {
        incr end
      }
    } else {
      break
    }
    if {$end < 0} {
      error "views: $path holds nothing but comments"
    }
    set text [string range $text [expr {$end + 1}] end]
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    drop_header $views_dir/$design.lef
  }
  netlist {
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views_dir/$design.v
  }
  spef {
    extract_routed
    write_spef $views_dir/$design.spef
  }
  sdc -
  lib {
    # parasitics of the corner
    extract_routed
    set nominal $views_dir/${design}_$corner.nominal.spef
    write_spef $nominal
    set spef $views_dir/${design}_$corner.spef
    write_scaled_spef $nominal $spef $scale
    file delete $nominal
    read_spef $spef

    # The model is written without the driving cells, so that its input and clock arcs take the chip's own
    # drivers.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    if {$view eq "lib"} {
      set liberty $views_dir/${design}_$corner.lib
      write_timing_model -library_name ${design}_$corner $liberty

      # The insertion that the chip's tree must match is measured with the functional drivers on the clock
      # ports, as the block is signed off. Without them the clock pins had an ideal edge, and the slow corner's
      # mean came out 81 ps short of the block's own.
      read_sdc $::env(VIEW_DRIVE_SDC)
      set figures {}
      foreach clock {core_clk reg_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
          error "views: no rising arrival of $clock at [get_full_name $pin]"
        }
        set mean [mean_clock_arrival $clock]
        lappend figures [format "%s insertion mean %.4f ns, early %.4f ns, late %.4f ns" $clock $mean $early $late]
        puts [format "views: %s corner, %s insertion mean %.3f ns, reference register %.3f to %.3f ns" \
          $corner $clock $mean $early $late]
      }

      # The figures go into the library's comment, so that they travel with the view.
      set file [open $liberty]
      set text [read $file]
      close $file
      if {[string first {comment : "";} $text] < 0} {
        error "views: $liberty has no empty comment for the insertion figures"
      }
      set file [open $liberty w]
      puts -nonewline $file [string map [list {comment : "";} "comment : \"[join $figures {; }]\";"] $text]
      close $file
      drop_header $liberty
    } else {
      # one file for each mode and speed grade, core_clk's period being the grade's CORE_PERIOD_NS
      set sdc $views_dir/${design}_$::env(VIEW_MODE)_$::env(VIEW_GRADE).sdc
      write_sdc -map_hpins -no_timestamp $sdc
      drop_header $sdc
    }
  }
}
