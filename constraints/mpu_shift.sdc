# mpu scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks ahb_hclk]

# Test controls
# scan_en is high for the whole shift, so every scan flop loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test, so the reset synchronizers are bypassed and
# the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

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

# Core ports and chains 0 to 14
set core_inputs [get_ports {link_data[*] link_valid[*] link_sof[*] link_bc0 scan_en scan_mode}]
set core_outputs [get_ports {prim_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite ports and chain 15
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset
# rst_core_n is asynchronous to both clocks and, with the synchronizers
# bypassed, reaches the reset logic of every register directly. Its paths are
# bounded at one core period instead of timed to either clock.
set_max_delay 712.7 -ignore_clock_latency -from [get_ports rst_core_n]
# Hold is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports rst_core_n]

# Clock crossings
# clk_core and ahb_hclk are asynchronous, and no chain crosses between them.
# The functional crossing paths keep the functional bound of one core period.
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ahb_hclk]
# The same bound in the other direction.
set_max_delay 712.7 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no defined edge pair.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ahb_hclk]
# Likewise from the fabric clock to the core clock.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk_core]
