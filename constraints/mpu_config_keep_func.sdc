# Release 2.2: the fabric reset into the core clock, in func mode

# ahb_hresetn reaches clk_core at the first stage of the configuration reset
# synchronizer, and through its scan bypass at the configuration registers. The
# paths are bounded at one core period after the port's input delay of 1600 ps,
# which belongs to the fabric's own registers, instead of timed to either clock.
set_max_delay 2312.7 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
# Hold is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
