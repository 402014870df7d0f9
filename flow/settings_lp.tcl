# Layout settings of release 2.0, the low-power respin, on top of flow/settings.tcl

# Link pins as release 1.1 drew them
set notch_pins 1

# Clock gates
# The SRAM gates replace the buffers that clocked each SRAM one stage early.
set clock_gate_test_pins 1
set sram_clock_gates 1
set sram_clock_gate_cell ICGx5_ASAP7_75t_L

# A gate is slower than the buffer it replaces, so it takes its clock three
# levels above the leaf, where release 1.2's buffer took one, to keep the SRAM
# ahead of the registers that drive its inputs.
set sram_clock_levels 3

# Scan chains by clock leaf, after the tree, latest leaf first in bands of 20 um
set scan_order_by_leaf 1
set scan_order_band 20.0

# Spare cells
set spare_clusters 1

# Hold repair
# The chains no longer need the margin that placement-order hops took. The
# last repair left 10 ps and sign-off read 8.2 to 8.5 ps in releases 1.0 to
# 1.2, so routing and the ECOs take under 2 ps (doc/power.rst).
set hold_margin 4
