include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml", "signoff/modes.toml"]

# Release 2.0: the low-power respin of release 1.2, built by the flow from the
# RTL of rtl/ with release 1.2's bench (make lp)
design = "design.json"

[files]
synth = "build/mpu_lp/1_synth.v"
def = "build/mpu_lp/6_final.def"
gds = "build/mpu_lp/6_final.gds"

# The respin drops into release 1.2's place on the chip
[frozen]
start = "build/mpu_link_mask/6_final.def"
keep = ["ports", "pin_order", "pins", "outline"]
reason = "the chip keeps release 1.2's outline, notch, pins and bump map; every cell and wire inside is new"

# Goals of the respin (doc/power.rst, "Power recovery")
[[goal]]
figure = "power_mw"
max = 130
