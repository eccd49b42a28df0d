include = "signoff/niaouli_dmr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/niaouli_dmr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
mode = "func"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave serves single word transfers, so burst type and protection are ignored"
