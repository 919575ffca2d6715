# The compact derivative at the 137 MHz grade: the block's RTL and macros at 65% utilization in a smaller 3:2
# outline, core_clk at 7.299 ns and the testbench at 7.299 ns.
include = ["signoff/mutarex_ssp_compact.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_137.toml"]

[files]
synth = "build/mutarex_ssp_compact/synth/mutarex_ssp.v"
def = "build/mutarex_ssp_compact/final/mutarex_ssp.def"
gds = "build/mutarex_ssp_compact/final/mutarex_ssp.gds"

# hand-off package, each view against the one of this build
[[rebuilt]]
committed = "handoff/mutarex_ssp_compact/*.lef"
built = "build/mutarex_ssp_compact/views/*.lef"

[[rebuilt]]
committed = "handoff/mutarex_ssp_compact/*.lib"
built = "build/mutarex_ssp_compact/views/*.lib"

# The views folder also holds the functional constraints split by driving cells, which are not handed off.
[[rebuilt]]
committed = "handoff/mutarex_ssp_compact/*.sdc"
built = "build/mutarex_ssp_compact/views/mutarex_ssp_*.sdc"
