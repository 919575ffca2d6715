set design mutarex_ssp
set build_dir $::env(BUILD)

# kit
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}

# floorplan targets
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo 10.0
set signal_layers Metal2-Metal5
set core_margin_sites 24
set core_margin_rows 2

# cells the layout may not add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp}

# scan twins of the flops that synthesis maps to
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
