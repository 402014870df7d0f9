# mpu functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 712.7 [get_ports clk_core]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Test controls
# The tester holds scan_en low outside test, so every scan flop loads its
# functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_mode low outside test, so the reset synchronizers are in
# the reset path.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports prim_*]
set_load 5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival ahb_hclk]

# Links
set links [get_ports {link_data[*] link_valid[*] link_sof[*] link_bc0}]
set_input_delay {*}$core -max 250 $links
set_input_delay {*}$core -min 0 $links

# Primitives
set_output_delay {*}$core -max 360 [get_ports prim_*]
set_output_delay {*}$core -min 0 [get_ports prim_*]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 14 shift on clk_core and chain 15 on ahb_hclk.
set core_test_inputs [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 250 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$fabric -max 250 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 360 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 360 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_core_n is asynchronous to both clocks. It enters the core through a
# two-stage synchronizer and sets the fabric's core-in-reset flag directly, so
# its paths are bounded at one core period instead of timed to either clock.
set_max_delay 712.7 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]

# Clock crossings
# clk_core and ahb_hclk are asynchronous. Every path between them runs through
# the request and acknowledge synchronizers of the register bridge or into data
# registers that load only after the synchronized request, so each is bounded at
# one core period.
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ahb_hclk]
# The same bound in the other direction, for the request and the captured access.
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no defined edge pair.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ahb_hclk]
# Likewise from the fabric clock to the core clock.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk_core]
