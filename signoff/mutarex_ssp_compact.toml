# The compact derivative at the 137 MHz grade: the block's RTL and macros at 65% utilization in a smaller 3:2
# outline, core_clk at 7.299 ns and the testbench at 7.299 ns.
include = ["signoff/mutarex_ssp_compact.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_137.toml"]

[files]
synth = "build/mutarex_ssp_compact/synth/mutarex_ssp.v"
def = "build/mutarex_ssp_compact/final/mutarex_ssp.def"
gds = "build/mutarex_ssp_compact/final/mutarex_ssp.gds"
