# mpu inside a chip, functional mode (ps, fF)
# The session that reads this file sets core_early, core_late, fabric_early
# and fabric_late, the arrivals of the block's reference registers.

# Clocks at the block's pins
create_clock -name clk_core -period 712.7 [get_ports clk_core]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_propagated_clock [get_clocks {clk_core ahb_hclk}]

# Chip registers
# The block's budgets count from a reference register at the mean arrival,
# whose late arrival OpenSTA takes for setup and early arrival for hold. The
# chip's registers get the same arrivals: inputs are launched by the *_launch
# clocks, and outputs are captured by the *_capture clocks, whose latencies are
# swapped because a capturing clock's minimum serves setup.
create_clock -name clk_core_launch -period 712.7
create_clock -name clk_core_capture -period 712.7
create_clock -name ahb_hclk_launch -period 4000
create_clock -name ahb_hclk_capture -period 4000
set_clock_latency -min $core_early [get_clocks clk_core_launch]
set_clock_latency -max $core_late [get_clocks clk_core_launch]
set_clock_latency -min $core_late [get_clocks clk_core_capture]
set_clock_latency -max $core_early [get_clocks clk_core_capture]
set_clock_latency -min $fabric_early [get_clocks ahb_hclk_launch]
set_clock_latency -max $fabric_late [get_clocks ahb_hclk_launch]
set_clock_latency -min $fabric_late [get_clocks ahb_hclk_capture]
set_clock_latency -max $fabric_early [get_clocks ahb_hclk_capture]

set core_clocks [get_clocks {clk_core clk_core_launch clk_core_capture}]
set fabric_clocks [get_clocks {ahb_hclk ahb_hclk_launch ahb_hclk_capture}]
set_clock_uncertainty -setup 21 $core_clocks
set_clock_uncertainty -hold 8 $core_clocks
set_clock_uncertainty -setup 120 $fabric_clocks
set_clock_uncertainty -hold 8 $fabric_clocks

# The model's arcs carry the block's own derates, so the block instance gets
# none here, as the integration notes ask of the chip.

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
# The clock ports get the driver too, as in the block's constraints, because
# the reference arrivals count its delay.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports prim_*]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# Links
set links [get_ports {link_data[*] link_valid[*] link_sof[*] link_bc0}]
set_input_delay -clock clk_core_launch -max 250 $links
set_input_delay -clock clk_core_launch -min 0 $links

# Primitives
set_output_delay -clock clk_core_capture -max 360 [get_ports prim_*]
set_output_delay -clock clk_core_capture -min 0 [get_ports prim_*]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay -clock ahb_hclk_launch -max 1600 $ahb_inputs
set_input_delay -clock ahb_hclk_launch -min 0 $ahb_inputs
set_output_delay -clock ahb_hclk_capture -max 1600 $ahb_outputs
set_output_delay -clock ahb_hclk_capture -min 0 $ahb_outputs

# Scan chains
# Chains 0 to 14 shift on clk_core and chain 15 on ahb_hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_core_launch -max 250 $core_scan_in
set_input_delay -clock clk_core_launch -min 0 $core_scan_in
set_input_delay -clock ahb_hclk_launch -max 250 [get_ports {scan_in[15]}]
set_input_delay -clock ahb_hclk_launch -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock clk_core_capture -max 360 $core_scan_out
set_output_delay -clock clk_core_capture -min 0 $core_scan_out
set_output_delay -clock ahb_hclk_capture -max 360 [get_ports {scan_out[15]}]
set_output_delay -clock ahb_hclk_capture -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_core_n is asynchronous to both clocks and gets no budget, as in the
# integration notes.

# Clock crossings
# The two domains are asynchronous. A port path that crosses between them keeps
# the bound of one core period, as in the block's constraints.
set_max_delay 712.7 -ignore_clock_latency -from $core_clocks -to $fabric_clocks
set_max_delay 712.7 -ignore_clock_latency -from $fabric_clocks -to $core_clocks
# Hold between asynchronous clocks has no defined edge pair.
set_false_path -hold -from $core_clocks -to $fabric_clocks
set_false_path -hold -from $fabric_clocks -to $core_clocks
