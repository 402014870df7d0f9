# Layout settings of release 2.0, the low-power respin, on top of flow/settings.tcl

# Link pins as release 1.1 drew them
set notch_pins 1

# Clock gates
# The SRAM gates replace the buffers that clocked each SRAM one stage early.
set clock_gate_test_pins 1
set sram_clock_gates 1
set sram_clock_gate_cell ICGx5_ASAP7_75t_L

# A gate is slower than the buffer it replaces, so it takes its clock one
# level further up the tree to keep the SRAM early.
set sram_clock_levels 3

# Scan chains by clock leaf, after the tree, latest leaf first in bands of 20 um
set scan_order_by_leaf 1
set scan_order_band 20.0

# Spare cells
set spare_clusters 1

# Hold repair
set hold_margin 4

# Link input registers on leaf buffers of their own, one level up the tree
set early_input_levels 1
set early_input_cell BUFx8_ASAP7_75t_L
