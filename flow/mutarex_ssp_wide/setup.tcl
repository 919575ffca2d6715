source flow/stages/setup.tcl
set design mutarex_ssp_wide
set flow_dir flow/mutarex_ssp_wide
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The standard cells fill about a quarter of the rows, as in the block.
set placement_density 0.45

# outline
# The core holds about 590,000 um2 of cells beside the twelve 512x64 macros at 53% utilization, with the block's
# margins and a 3:2 aspect.
set core_sites 5420
set core_rows 459

# macro stack, as in the block
set north_margin 10.0
set south_margin 10.0
set back_gap 30.0
set centre_channel 80.0

# display of the macro in each row, north to south
# Each display keeps its three banks in one column, so that no write bus crosses the centre channel.
set column_displays {
  west {0 0 0 2 2 2}
  east {1 1 1 3 3 3}
}

# The west strip's lane along the column, where the wires from the logic channels turn north and south, has
# its match in the east strip, where the read buses and the east writers' buses meet at the channel mouths.
set region_density 0.6
set parser_lane 40.0
set east_lane 40.0
set capture_depth_min 16.0

# Each writer stands in the strip beside the column of its banks, at the height of the channel that two of its
# banks face.
set writer_strips {
  0 {west 0}
  1 {east 0}
  2 {west 2}
  3 {east 2}
}
set writer_width 240.0

set grid_column_offset 32.5

# The routing stage's global routes left one track over the adjusted capacity on one to three gcell edges, with
# free tracks beside them (GRT-9010), where the east capture rows meet the east mouths of channels 0 and 2.
# Metal2 to Metal4 keep the compact derivative's smaller reserve here. With four tie cells a spare cluster, the
# last global route left one Metal5 edge two tracks over its capacity in the same way, so Metal5 keeps half of
# the shared reserve too.
set route_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05}

# The drain counts run about 2 mm from the packetizers to the rate model. Their wires read 0.37 ns worse extracted
# than on the global routes, so the routing stage, which repairs on the global routes, left three drain paths at
# -0.248 ns. The ECO stage repairs them on the extracted wires with the compact derivative's margin.
set eco_setup_margin 0.15

# Writer 3's write register drove 292 fF on the flow's extraction and 300.4 fF at sign-off, against the flop's
# 300 fF. Its net runs from the east strip to the input cells of all three banks, and several such nets come near
# the limit, so the ECO stage's repair keeps 5% below each capacitance limit.
set eco_cap_margin 5

# spare clusters
# The 200 um reach takes 29 clusters in this core, against 24 in the block. With the block's set of 268.53 um2 a
# cluster they came to 1.33% of the standard-cell area. Each cluster here keeps every kind of gate of the block's
# set, so that a patch maps onto the same cells, with one flop in place of two and a second nand2 and nor2, the
# kinds that patches take most.
set spare_kinds [dict remove $spare_kinds nand2 nor2 flop_1]
dict set spare_kinds nand2_0 sg13g2_nand2_1
dict set spare_kinds nand2_1 sg13g2_nand2_1
dict set spare_kinds nor2_0 sg13g2_nor2_1
dict set spare_kinds nor2_1 sg13g2_nor2_1

# cell area growth over the synthesized scan netlist, as measured on the block
set placement_growth 0.12
set final_growth 0.03
