include = ["signoff/niaouli_dmr_100mhz.limits.toml", "signoff/niaouli_dmr_block.toml", "signoff/niaouli_dmr_eco2_layout.toml"]
design = "build/eco2/design_100mhz.json"

# Release 2.3 at the 100 MHz grade: the same layout with the pixel period at 10 ns
[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]
vars = { PIX_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]
