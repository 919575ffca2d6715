# The 150 MHz grade of the same build: core_clk at 6.667 ns, the testbench and its power at 150 MHz. Its own name
# keeps its record rows apart from those of the 137 MHz grade.
name = "mutarex_ssp_150"
include = ["signoff/mutarex_ssp.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_150.toml"]

# the grade
[[goal]]
figure = "period_ns"
max = 6.667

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
