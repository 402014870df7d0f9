# Final layout of mpu: fillers, supplies, checks, DEF and netlist

source flow/settings.tcl
read_libraries {slow fast}
read_db $results_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/mpu_func.sdc
source $rc_tcl
set_extraction_rules_file $rcx_rules

# Fillers in every row
# Only the plain fillers are used: they carry nothing but the rails, whereas
# decap cells put in after routing can break spacing to the wires above them.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_clock_roots [ord::get_db_block] final

# Rows with room left
# The kit's rule deck wants every row filled end to end, so the cells of each
# row must add up to its length.
proc unfilled_rows {block} {
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set used 0
        if {[dict exists $spans [$box yMin]]} {
            foreach span [dict get $spans [$box yMin]] {
                lassign $span left right
                if {$left >= [$box xMin] && $right <= [$box xMax]} {
                    incr used [expr {$right - $left}]
                }
            }
        }
        if {$used != [$box xMax] - [$box xMin]} {
            lappend rows [$row getName]
        }
    }
    return $rows
}

set block [ord::get_db_block]
set unfilled [unfilled_rows $block]
if {[llength $unfilled] > 0} {
    error "final: [llength $unfilled] rows are not filled, such as [lrange $unfilled 0 4]"
}
puts "final: all [llength [$block getRows]] rows are filled"

# Checks
check_antennas -report_file $results_dir/6_final_antennas.rpt
drt::check_drc -output_file $results_dir/6_final_drc.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "final: [llength $unrouted] unrouted nets"
if {[llength $unrouted] > 0} {
    error "final: unrouted nets such as [lrange $unrouted 0 4]"
}

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $filler_cells $results_dir/6_final.v

# Timing on extracted wires
# Extraction drops the router's patches, so it comes after the database is
# written.
extract_for_timing $results_dir/6_final.spef
report_corner_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_limits.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_hold.txt
report_clock_skew
report_clock_latency
report_design_area
puts "final: [llength [$block getInsts]] instances"
