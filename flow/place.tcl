# Placement of mpu: scan chains, global placement, repair, legal placement

source flow/settings.tcl
source tools/layout_hooks.tcl
read_libraries
read_db $results_dir/2_floorplan.odb
read_sdc constraints/mpu_func.sdc
source $rc_tcl
set_dont_use $dont_use
unset_dont_use {SDFH*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# A first placement by wire length gives the flops places to stitch by
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# A buffer at every port that switches
# buffer_ports leaves out the test controls, which the functional constraints
# hold by case analysis, so they get theirs by hand.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Electrical repair, scan_en included although functional mode holds it at 0
repair_design_all_ports

# Setup repair on ideal clocks
# The crossing timer's depth, sequence and crossing fan out to all sixteen
# links 60 to 100 um away, and these wires can leave placement unbuffered
# (216 ps of bare wire on one path). Repairing them here keeps the clock tree
# stage from starting with that debt.
repair_timing -setup

# Spare cells go in after the repairs, so that the placement by timing is
# the same as without them and only the legalizer makes room.
if {$spare_clusters} {
    source flow/spares.tcl
}
detailed_placement
check_placement -verbose

# Reports: slack, worst paths by register, routing estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
puts "place: [llength [$block getInsts]] instances"
report_checks -path_delay max -path_group clk_core -group_path_count 20 \
    -fields {slew cap fanout} > $results_dir/3_place_paths.txt
write_failing_endpoints $results_dir/3_place_failing.tsv
write_routability $results_dir/3_place_congestion.rpt

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
