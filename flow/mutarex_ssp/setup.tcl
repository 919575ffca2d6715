source flow/stages/setup.tcl
set flow_dir flow/mutarex_ssp

# target density of global placement, outside the regions
set placement_density 0.45

# frozen outline
# The die and core were sized once for 53% utilization at RTL freeze and no longer follow the cell count.
set core_sites 4560
set core_rows 386

# macro stack
# Each column holds three facing pairs, 10 um below the north edge and 10 um above the south edge, with 30 um
# between the backs of neighbouring pairs and an 80 um centre channel between the columns.
set north_margin 10.0
set south_margin 10.0
set back_gap 30.0
set centre_channel 80.0

# display of the macro in each row, north to south, west column then east column
set column_displays {
  west {0 0 1 2 2 3}
  east {0 1 1 2 3 3}
}

# Each placement region is sized for its cells at this density. The parser leaves a lane along the east edge
# of the west strip, where the wires from the logic channels turn north and south.
set region_density 0.6
set parser_lane 40.0

# least depth of the rows along a macro's pin edge
set capture_depth_min 12.0

# The offset of the grid's TopMetal1 straps keeps them, and the via stacks under them, out of the parser's lane.
set grid_column_offset 32.5

# share of each layer that global routing keeps free at the routing stage, over the clock tree stage's
# With the port buffers held at their pins, one Metal2 edge in the parser's lane stayed a track over at 0.2, with
# Metal2 16% used.
set route_adjustments {Metal2 0.15}

# setup margin of the repair on the extracted wires at the ECO stage
set eco_setup_margin 0.02

# cell area growth over the synthesized scan netlist
# Measured on the first routed run: port buffers, the scan enable tree and repair added 12% by the end of
# placement, and the clock tree, hold buffers and the later repairs 3% more.
set placement_growth 0.12
set final_growth 0.03
