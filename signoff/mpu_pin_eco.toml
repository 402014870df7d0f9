include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml", "signoff/modes.toml"]
design = "releases/1.0/design.json"

# Release 1.1: release 1.0 with the link pins carried out to the notch edges by
# the metal-only ECO eco/pin_eco.tcl
[files]
synth = "build/mpu/1_synth.v"
def = "build/mpu_pin_eco/6_final.def"
gds = "build/mpu_pin_eco/6_final.gds"

# Only the link pins and the notch obstructions on their layers may change
[frozen]
start = "build/mpu/6_final.def"
keep = ["logic", "placement", "base_layers", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "V4", "V5", "M6", "V6", "M7"]
reason = "the ECO lengthens the link pins on M4 and M5 and nothing else"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 289 link nets
[[goal]]
figure = "nets_rerouted"
max = 289
