name = "mutarex_ssp_compact_150"
include = ["signoff/mutarex_ssp_compact.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_150.toml"]

# The drill on the compact derivative at the 150 MHz grade. Run from the patched tree that make metal-eco lays out
# in build/mutarex_ssp_compact/eco_drill/tree, whose build folder is build/mutarex_ssp_compact/eco_drill.

# the grade
[[goal]]
figure = "period_ns"
max = 6.667

[files]
synth = "build/mutarex_ssp_compact/synth/mutarex_ssp.v"
def = "build/final/mutarex_ssp.def"
gds = "build/final/mutarex_ssp.gds"

[frozen]
start = "build/base/mutarex_ssp.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_0_flop_0"]
reason = "the drill's new register is spare_0_flop_0, which joins a leaf of the register block's gated clock"
