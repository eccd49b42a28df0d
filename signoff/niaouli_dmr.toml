include = ["signoff/niaouli_dmr.limits.toml", "signoff/niaouli_dmr_block.toml"]
design = "design.json"

# 125 MHz grade, the one that the layout is built for
[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]
vars = { PIX_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]
