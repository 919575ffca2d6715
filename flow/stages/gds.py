import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.macro_resolution_mode = 0
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]

layout = pya.Layout()
layout.read(def_file, options)

# A master that no GDS file supplies would stream as an empty cell, so the merge stops instead.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    print("gds: no layout for " + ", ".join(empty))
    sys.exit(1)

layout.write(gds_file)
print("gds: wrote %s with top cell %s" % (gds_file, top.name))
