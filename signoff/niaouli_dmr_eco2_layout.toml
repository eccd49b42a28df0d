# Release 2.3, the metal-only ECO on release 2.2's spare cells, shared by the configuration of each speed grade:
# its files, what it freezes of release 2.2's finished layout, and its own goals

[files]
synth = "build/eco2/synth/niaouli_dmr.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# Only the signal layers that the specification names may change: Metal2 to Metal5 and Via1 to Via4
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2's base layers are taken as built, so the ECO only connects its spare cells and rewires nets on the signal layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
