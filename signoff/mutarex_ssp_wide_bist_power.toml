name = "mutarex_ssp_wide"
include = ["signoff/mutarex_ssp_wide.limits.toml", "signoff/mutarex_ssp_wide.design.toml", "signoff/mutarex_ssp_wide.grade_137.toml"]

# The derivative's power and static drop in a memory BIST run, which drives three macros of one display every
# cycle, with the memory test mode's constraints. Run with --only power,ir beside the full sign-off, whose workload
# is the full load.
[files]
synth = "build/mutarex_ssp_wide/synth/mutarex_ssp_wide.v"
def = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.def"
gds = "build/mutarex_ssp_wide/final/mutarex_ssp_wide.gds"

[power]
workload = "+test=mbist"
mode = "mbist"
