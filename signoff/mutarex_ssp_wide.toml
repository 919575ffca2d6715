# The wide-ring derivative at its one grade, 137 MHz: twelve 512x64 macros read over two cycles, core_clk and the
# testbench at 7.299 ns. The functional and memory test modes add the two-cycle read to the shared constraints.
include = ["signoff/mutarex_ssp_wide.limits.toml", "signoff/mutarex_ssp_wide.design.toml"]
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

[files]
synth = "build/mutarex_ssp_wide/synth/mutarex_ssp_wide.v"
def = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.def"
gds = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.gds"
