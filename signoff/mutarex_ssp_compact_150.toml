# The compact derivative at the 150 MHz grade, from the same build: core_clk at 6.667 ns, the testbench and its
# power at 150 MHz. Its own name keeps its record rows apart from those of the 137 MHz grade.
name = "mutarex_ssp_compact_150"
include = ["signoff/mutarex_ssp_compact.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_150.toml"]

# the grade
[[goal]]
figure = "period_ns"
max = 6.667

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
