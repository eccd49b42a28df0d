include = ["signoff/niaouli_dmr.limits.toml", "signoff/niaouli_dmr_block.toml", "signoff/niaouli_dmr_eco2_layout.toml"]
design = "build/eco2/design.json"

# Release 2.3 at the 125 MHz grade
[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]
vars = { PIX_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]
