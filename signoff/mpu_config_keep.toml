include = ["signoff/mpu.limits.toml", "signoff/bumps.toml", "signoff/mpu_common.toml", "signoff/config_keep_faults.toml"]

# Release 2.2: release 2.1 with the configuration kept through a core reset and
# the revision code, mapped onto its spare cells by the metal-only ECO
# eco/config_keep.tcl. The design is the patched copy that make
# config-keep-source writes, and its synthesis is the reference netlist.
design = "build/mpu_config_keep/source/design.json"

[files]
synth = "build/mpu_config_keep/synth/1_synth.v"
def = "build/mpu_config_keep/6_final.def"
gds = "build/mpu_config_keep/6_final.gds"

# The fabric reset now also reaches the core clock (constraints/mpu_config_keep_*.sdc)
[[mode]]
name = "func"
sdc = ["constraints/mpu_func.sdc", "constraints/mpu_config_keep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpu_shift.sdc", "constraints/mpu_config_keep_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["config_reset_sync.stage1_n"]
reason = "the fabric reset pin into the two-flop synchronizer of the configuration reset, on spare flops of the core clock"

# Only the metal and via masks change: the same cells in the same places, fill
# included, with release 2.1's ports, pins and outline. No layer is held in
# frozen.layers: the changed nets are routed on M2 to M7 with vias V1 to V6, and
# their new V1 cuts land on the cells' M1 pins, which this check counts as M1
# changes although the M1 mask stays the same (make mask-compare-ck compares the
# masks themselves).
[frozen]
start = "build/mpu_lp21/6_final.def"
keep = ["base_layers", "ports", "pin_order", "pins", "outline"]
reason = "a metal-only ECO: the change is wired from spare cells that release 2.0 placed, and only the nets that it changes are routed again"

# Goals of the respin (doc/power.rst, "Power recovery")
[[goal]]
figure = "power_mw"
max = 130
