# The 137 MHz grade's design file and modes: core_clk at 7.299 ns in the functional and memory test modes, which the
# SDC files read as CORE_PERIOD_NS; scan shift keeps its own 40 ns. The design file's core_clk is 7.299 ns too, so
# that the testbench and its power run at the grade's rate.
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.299" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "7.299" }
