include = ["signoff/mutarex_ssp.limits.toml", "signoff/mutarex_ssp.design.toml"]

[files]
synth = "build/mutarex_ssp/synth/mutarex_ssp.v"
def = "build/mutarex_ssp/final/mutarex_ssp.def"
gds = "build/mutarex_ssp/final/mutarex_ssp.gds"
