include = ["signoff/mpu.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mpu/1_synth.v"
def = "build/mpu/6_final.def"
gds = "build/mpu/6_final.gds"

# The seven-metal technology LEF is derived at build time (make platform)
[platform]
lef = ["build/platform/asap7_7m/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
