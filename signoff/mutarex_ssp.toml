# The 137 MHz grade: core_clk at 7.299 ns, the testbench at 7.299 ns.
include = ["signoff/mutarex_ssp.limits.toml", "signoff/mutarex_ssp.design.toml", "signoff/mutarex_ssp.grade_137.toml"]

[files]
synth = "build/mutarex_ssp/synth/mutarex_ssp.v"
def = "build/mutarex_ssp/final/mutarex_ssp.def"
gds = "build/mutarex_ssp/final/mutarex_ssp.gds"
