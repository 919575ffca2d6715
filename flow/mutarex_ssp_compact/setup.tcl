source flow/stages/setup.tcl
set flow_dir flow/mutarex_ssp_compact

# The standard cells fill about 48% of the rows here, against 32% in the block.
set placement_density 0.55

# outline
# The core holds the release 1.3 content at 65% utilization, with the block's margins and a 3:2 aspect.
set core_sites 4128
set core_rows 349

# macro stack, as in the block
set north_margin 10.0
set south_margin 10.0
set back_gap 30.0
set centre_channel 80.0

# display of the macro in each row, north to south
# Each display keeps its three banks in one column, so that no writer's bank bus crosses the centre channel.
# Displays 0 and 1, and 2 and 3, then share their bands, and their output groups are stacked.
set column_displays {
  west {0 0 0 2 2 2}
  east {1 1 1 3 3 3}
}

# region density and the parser's lane
set region_density 0.65
set parser_lane 20.0

# A pin edge box is moved to the nearest row boundaries, and on this core's row grid a 12 um box lost one of
# its three rows to the halo.
set capture_depth_min 16.0

# The writers stand at the west end of each column's channels 0 and 2, those of the east column near the
# parser's bus.
set writer_places {
  0 {west 0}
  1 {east 0}
  2 {west 2}
  3 {east 2}
}

# The offset of the grid's TopMetal1 straps keeps them, and the via stacks under them, out of the parser's lane.
set grid_column_offset 32.5

# Global routing left edges a track over their adjusted capacity, with free tracks beside them (GRT-9010), in
# the west strip beside the west column, where display 0's bus turns south to its bank in channel 1, and in
# the east strip. Metal2 to Metal4 keep more of their tracks at the routing stage here. With the port buffers
# held at their pins, one Metal2 edge at the north-east corner of display 2's bank 0, with a capacity of three
# tracks, was a track over at 0.1.
set route_adjustments {Metal2 0.05 Metal3 0.1 Metal4 0.05}

# At a margin of 0.02 ns the ECO stage's repair left a packetizer's drain count to the stall flop at -0.019 ns on
# the flow's extraction (+0.052 ns at sign-off), and the metal-only ECO stage needs a base without negative slack.
# At 0.15 ns the repair buffers the drain wires and the flow reads +0.126 ns.
set eco_setup_margin 0.15

# cell area growth over the synthesized scan netlist, as measured on the block
set placement_growth 0.12
set final_growth 0.03
