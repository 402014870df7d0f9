include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml", "signoff/modes.toml"]

# Release 1.2: release 1.1 with the per-link mask register LINK_MASK, added by
# the all-layer ECO eco/link_mask.tcl. The design is the patched copy that make
# link-mask-source writes, and its synthesis is the reference netlist.
design = "build/mpu_link_mask/source/design.json"

[files]
synth = "build/mpu_link_mask/synth/1_synth.v"
def = "build/mpu_link_mask/6_final.def"
gds = "build/mpu_link_mask/6_final.gds"

# Faults of the mask, each planted in the patched copy, which the bench must catch
[[fault]]
patch = "tests/cases/link_mask/mask_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/link_mask/mask_mid_frame.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/link_mask/mask_rotated.patch"
fails = "bench"

# New cells take free sites and no placed cell moves. Logic, the clock tree
# (new sinks) and the wiring of the changed nets change.
[frozen]
start = "build/mpu_pin_eco/6_final.def"
keep = ["placement", "ports", "pin_order", "pins", "outline"]
reason = "the ECO adds the mask register and its gates in free sites and routes only the nets that it changes"

# Estimate before the ECO, with about 20% margin (runs/2026-12-21_link_mask.rst):
# 103 logic cells and up to 62 buffers (165), and 103 new nets, about 85
# existing nets whose pins change and up to 62 nets of buffers (250).
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
