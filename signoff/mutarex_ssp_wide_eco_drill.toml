name = "mutarex_ssp_wide"
include = ["signoff/mutarex_ssp_wide.limits.toml", "signoff/mutarex_ssp_wide.design.toml", "signoff/mutarex_ssp_wide.grade_137.toml"]

# The drill on the wide-ring derivative. Run from the patched tree that make metal-eco lays out in
# build/mutarex_ssp_wide/eco_drill/tree, whose build folder is build/mutarex_ssp_wide/eco_drill.
[files]
synth = "build/mutarex_ssp_wide/synth/mutarex_ssp_wide.v"
def = "build/final/mutarex_ssp_wide.def"
gds = "build/final/mutarex_ssp_wide.gds"

[frozen]
start = "build/base/mutarex_ssp_wide.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_1_flop_0"]
reason = "the drill's new register is spare_1_flop_0, which joins a leaf of the register block's gated clock"
