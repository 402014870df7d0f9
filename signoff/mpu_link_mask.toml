include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml"]

# Release 1.2: release 1.1 with the per-link mask register LINK_MASK, added by
# the all-layer ECO eco/link_mask.tcl. The design is the patched copy that make
# link-mask-source writes, and its synthesis is the reference netlist.
design = "build/mpu_link_mask/source/design.json"

[files]
synth = "build/mpu_link_mask/synth/1_synth.v"
def = "build/mpu_link_mask/6_final.def"
gds = "build/mpu_link_mask/6_final.gds"
