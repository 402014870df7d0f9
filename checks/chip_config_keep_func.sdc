# Release 2.2 at the chip, in func mode: the fabric reset into the core clock

# As in the block's constraints, the path from ahb_hresetn into clk_core is
# bounded at one core period after the port's input delay of 1600 ps.
set_max_delay 2312.7 -ignore_clock_latency -from [get_ports ahb_hresetn] \
    -to [get_clocks {clk_core clk_core_launch clk_core_capture}]
# Hold is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks {clk_core clk_core_launch clk_core_capture}]
