include = "signoff/mutarex_ssp.limits.toml"
design = "design.json"

[files]
synth = "build/mutarex_ssp/synth/mutarex_ssp.v"
def = "build/mutarex_ssp/final/mutarex_ssp.def"
gds = "build/mutarex_ssp/final/mutarex_ssp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
