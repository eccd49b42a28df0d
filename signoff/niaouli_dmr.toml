include = ["signoff/niaouli_dmr.limits.toml", "signoff/niaouli_dmr_block.toml"]
design = "design.json"

[files]
synth = "build/synth/niaouli_dmr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# 125 MHz grade, the one that the layout is built for
[[mode]]
name = "func"
sdc = ["flow/constraints/niaouli_dmr_func.sdc"]
vars = { PIX_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/niaouli_dmr_shift.sdc"]

# A rebuild that starts 300 clocks late still writes in 2,880 cycles and still fits the 3,367-clock windows
# of 90 Hz lines, but not the 3,157 of the 120 Hz lines that the workload runs at 8 ns
[[fault]]
patch = "tests/cases/faults/late_rebuild.patch"
fails = "bench:run/test=workload"
