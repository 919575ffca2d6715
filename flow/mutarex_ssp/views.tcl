set design mutarex_ssp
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

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  netlist {
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views_dir/$design.v
  }
  spef {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $views_dir/$design.spef
  }
  sdc -
  lib {
    # Parasitics of the corner, with the capacitance spread that sign-off puts on the nominal rules.
    extract_parasitics -ext_model_file $::env(RC_RULES)
    set nominal $views_dir/${design}_$corner.nominal.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      error "views: $nominal does not give its capacitance in pF"
    }
    set spef $views_dir/${design}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    file delete $nominal
    read_spef $spef

    # The constraints come without the driving cells, which name a cell of the slow library only, so that the
    # view's input arcs take the chip's own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    if {$view eq "lib"} {
      write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
      puts [format "views: %s corner, mean core_clk arrival %.3f ns" $corner [mean_clock_arrival core_clk]]
    } else {
      write_sdc -map_hpins $views_dir/${design}_$::env(VIEW_MODE).sdc
    }
  }
}
