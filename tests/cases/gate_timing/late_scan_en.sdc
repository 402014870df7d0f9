# A scan enable that settles 9.99 ns after the shift clock, 10 ps before the
# next edge, which the gate timing check must reject
set_input_delay 9990 -max -clock [get_clocks clk_core] [get_ports scan_en]
