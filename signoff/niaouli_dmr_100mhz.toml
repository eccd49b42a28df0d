include = ["signoff/niaouli_dmr_100mhz.limits.toml", "signoff/niaouli_dmr_block.toml"]
design = "designs/niaouli_dmr_100mhz.json"

[files]
synth = "build/synth/niaouli_dmr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# 100 MHz grade on the 125 MHz layout: the same constraints with the pixel period at 10 ns
[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]
vars = { PIX_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]
