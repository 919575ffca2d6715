# The wide-ring derivative at its one grade, 137 MHz: twelve 512x64 macros read over two cycles, core_clk and the
# testbench at 7.299 ns.
include = ["signoff/mutarex_ssp_wide.limits.toml", "signoff/mutarex_ssp_wide.design.toml", "signoff/mutarex_ssp_wide.grade_137.toml"]

[files]
synth = "build/mutarex_ssp_wide/synth/mutarex_ssp_wide.v"
def = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.def"
gds = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.gds"

# hand-off package, each view against the one of this build
[[rebuilt]]
committed = "handoff/mutarex_ssp_wide/*.lef"
built = "build/mutarex_ssp_wide/views/*.lef"

[[rebuilt]]
committed = "handoff/mutarex_ssp_wide/*.lib"
built = "build/mutarex_ssp_wide/views/*.lib"

# The views folder also holds the functional constraints split by driving cells, which are not handed off.
[[rebuilt]]
committed = "handoff/mutarex_ssp_wide/*.sdc"
built = "build/mutarex_ssp_wide/views/mutarex_ssp_wide_*.sdc"
