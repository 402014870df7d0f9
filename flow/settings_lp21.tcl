# Layout settings of release 2.1 on top of release 2.0's (flow/settings_lp.tcl)

# Clock roots beside the clock pins
# Release 2.0's tree builder put the clk_core root buffer 80 um of wire from
# its pin, so that the chip's driver drove that wire (13.5 fF at the pin,
# against 3.55 fF in release 1.2) and the block's latency depended on it.
# Where a clock's root buffer lies farther than this from its pin, in microns
# of wire, the tree stage puts a buffer of the root cell beside the pin to
# drive it (flow/cts.tcl).
set clock_root_reach 10.0
