set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# The cells come first, since the first library sets the units.
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)

# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops. The clock gates are only those
# that the RTL instantiates.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# sources
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
set includes {}
if {[info exists ::env(RTL_INCLUDES)]} {
  foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
}
read_rtl -top $top {*}$includes {*}$parameters {*}$::env(SYNTH_FILES)

# Logic is optimised across module borders and then grouped back into the modules, whose paths begin the cell
# names of the flat netlist. The layout finds each unit's cells by that prefix.
set_keep_hierarchy -all -across

# Registers keep their names, places and polarity, so that the netlist can be compared with the RTL register by
# register. This costs about 5% of cells against free register optimisation.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated kit cells stay as written
set kit_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
if {[llength $kit_cells]} { set_dont_touch $kit_cells }

# The inner stages guide the equivalence check.
synthesize -content_names -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
