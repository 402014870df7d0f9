include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml", "signoff/modes.toml"]
design = "releases/1.0/design.json"

# Release 1.0, as routed by the flow
[files]
synth = "build/mpu/1_synth.v"
def = "build/mpu/6_final.def"
gds = "build/mpu/6_final.gds"
