# The derivative's one grade: its design file and modes at 7.299 ns. The functional and memory test modes add the
# two-cycle read to the shared constraints; scan shift keeps its own 40 ns.
design = "designs/mutarex_ssp_wide.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/wide_read.sdc"]
vars = { CORE_PERIOD_NS = "7.299" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/wide_read.sdc"]
vars = { CORE_PERIOD_NS = "7.299" }
