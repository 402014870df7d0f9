# Sign-off settings of mpu that every layout of it shares

patience = 3

# The seven-metal technology LEF is derived at build time (make platform)
[platform]
lef = ["build/platform/asap7_7m/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Extraction
# The layout has seven metals, and the kit's ten-metal rules read against it find
# 7% less wire capacitance than the derived seven-metal rules, which extract M1
# to M7 as the kit does on its own stack (doc/technology.rst).
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_7m/rcx_patterns.rules"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite tells a transfer from IDLE and BUSY by HTRANS[1] alone, and the slave treats NONSEQ and SEQ alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bridge.acknowledge", "bridge.request"]
reason = "request and acknowledge of the four-phase handshake, each into a two-flop synchronizer without reset"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_flag.flag_sync.data_out"]
reason = "the synchronized core-in-reset flag, taken into the core half's own synchronizer after a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.stage1"]
reason = "the core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_flag.stage1", "core_reset_flag.stage2"]
reason = "the core reset pin sets the fabric's core-in-reset flag asynchronously; the flag is released through ahb_hclk"

[[crossing]]
scheme = "qualified"
from = ["registers.access_read_data"]
to = ["slave.hrdata"]
reason = "read data held by the core while the acknowledge is high; the slave loads it only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["slave.access_write_data", "slave.access_write", "slave.access_address"]
to = ["bridge.access_write_data", "bridge.access_write", "bridge.access_address"]
reason = "operands held by the fabric while the request is high; the core half captures them at the synchronized request's rising edge"
