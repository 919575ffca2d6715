# The 137 MHz grade: core_clk at 7.299 ns, the testbench at 7.299 ns.
include = ["signoff/mutarex_ssp.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_137.toml"]

[files]
synth = "build/mutarex_ssp/synth/mutarex_ssp.v"
def = "build/mutarex_ssp/final/mutarex_ssp.def"
gds = "build/mutarex_ssp/final/mutarex_ssp.gds"

# hand-off package, each view against the one of this build
[[rebuilt]]
committed = "handoff/mutarex_ssp/*.lef"
built = "build/mutarex_ssp/views/*.lef"

[[rebuilt]]
committed = "handoff/mutarex_ssp/*.lib"
built = "build/mutarex_ssp/views/*.lib"

# The views folder also holds the functional constraints split by driving cells, which are not handed off.
[[rebuilt]]
committed = "handoff/mutarex_ssp/*.sdc"
built = "build/mutarex_ssp/views/mutarex_ssp_*.sdc"
