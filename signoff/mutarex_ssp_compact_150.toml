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
