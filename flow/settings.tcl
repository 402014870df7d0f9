# Layout settings of mpu, by stage

# Platform and results
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
source $platform_dir/files.tcl
set design mpu

# Cells
# The same cells are barred as in synthesis, and the scan flops are freed
# again once the swap has put them in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# The outline itself (die, notch, core margin) is in floorplan.cfg.
set notch_keepout 0.54
set sram_channel 10.0
set link_strip 2.0
set lut_gap 4.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25

# Pins
set pin_layer_across M4
set pin_layer_along M5
set pin_length 0.192

# Scan
set scan_chains 16
set fabric_chain 15

# Placement
set place_density 0.62
set place_seed 1

# Spare cells
# A cluster every 130 rows and 650 sites (35.1 um) each way, laid out in rows
# of up to 4.32 um. Each holds the cells below by type and count, with their
# inputs on one tie cell.
set spare_pitch 35.1
set spare_width 4.32
set spare_mix {
    inv INVx2_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 2
    sdfh SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L

# Clock tree
# Clock wires are estimated on M5, where the tree's trunks are routed, instead of
# the platform's average of all layers, which is nearly three times as resistive.
set clock_estimate_layer M5
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set sram_clock_cell BUFx12f_ASAP7_75t_L
set sram_clock_levels 1
set scan_leaf_cell BUFx6f_ASAP7_75t_L
set scan_branch_cell BUFx12f_ASAP7_75t_L
set scan_leaf_size 32
set scan_branch_size 8

# Timing repair after the tree
# Hold repair may use the kit's delay cells, which the platform bars with the
# other small cells. One of them replaces two or three buffers on a scan path.
set setup_margin 5
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_layer_adjustment 0.25
set route_seed 0

# Post-route ECO
set eco_setup_margin 3
set eco_hold_margin 3
set eco_rounds 3

# Final
# Each Vt has fillers of its own, which go beside cells of that Vt.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Release 2.0
# The low-power respin takes flow/settings_lp.tcl on top of these. Earlier
# releases run with all of its measures off.
set notch_pins 0
set clock_gate_test_pins 0
set sram_clock_gates 0
set scan_order_by_leaf 0
set spare_clusters 0

# Release 2.1
# The bug-fix release of the respin takes flow/settings_lp21.tcl on top of
# release 2.0's settings. Earlier releases leave each clock's root where the
# tree builder puts it.
set clock_root_reach 0
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
if {$flow_variant in {lp lp21}} {
    source flow/settings_lp.tcl
}
if {$flow_variant eq "lp21"} {
    source flow/settings_lp21.tcl
}

# Libraries at the slow corner, or at each corner named
# The SRAMs have one view only, which serves every corner.
proc read_libraries {{corners slow}} {
    global lib cell_lef macro_lef tech_lef kit_dir
    read_lef $tech_lef
    foreach vt {L SL} {
        read_lef $cell_lef($vt)
    }
    foreach macro {fakeram7_128x64 fakeram7_256x32} {
        read_lef $macro_lef($macro)
    }
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        foreach vt {L SL} {
            foreach file $lib($corner,$vt) {
                read_liberty {*}$options $file
            }
        }
        foreach macro {fakeram7_128x64 fakeram7_256x32} {
            read_liberty {*}$options $kit_dir/lib/NLDM/$macro.lib
        }
    }
}

# Clock roots
# Each clock's port, found from its source in the constraints
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] ne ""} {
                lappend ports [get_full_name $source]
            }
        }
    }
    return $ports
}

# The one buffer on a clock port's net, and its wire from the pin in microns
proc clock_root {block port} {
    set bterm [$block findBTerm $port]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![regexp {^BUFx} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "the $port pin drives [llength $loads] pins, not one root buffer"
    }
    set load [lindex $loads 0]
    set box [$bterm getBBox]
    lassign [$load getAvgXY] found x y
    set reach [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    return [list [$load getInst] [expr {double($reach) / [$block getDbUnitsPerMicron]}]]
}

# Where clock_root_reach is set, every clock pin must drive its root within it
proc check_clock_roots {block stage} {
    global clock_root_reach
    if {$clock_root_reach <= 0} {
        return
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach port [clock_ports] {
        lassign [clock_root $block $port] root reach
        set box [$root getBBox]
        puts [format "%s: %s pin drives %s (%s) at (%.2f, %.2f) um, %.1f um of wire from the pin" $stage $port \
            [$root getName] [[$root getMaster] getName] [expr {double([$box xMin]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] $reach]
        if {$reach > $clock_root_reach} {
            error "$stage: the $port root lies [format %.1f $reach] um of wire from its pin, over $clock_root_reach"
        }
    }
}

# floorplan.cfg as a dict of numbers
proc read_outline {path} {
    set stream [open $path]
    set outline {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(\w+)\s*=\s*([-0-9.]+)\s*$} $line -> key value]} {
            dict set outline $key $value
        }
    }
    close $stream
    return $outline
}

# Timing on extracted wires
# The timer takes the extraction back from SPEF. Extraction also drops the
# router's patches, so a database is never written after it.
proc extract_for_timing {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}

# Worst setup and hold slack at each corner, with their endpoints
proc report_corner_slacks {stage} {
    foreach corner {slow fast} {
        foreach {delay check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            puts [format "%s: %s %s slack %.1f ps at %s" $stage $corner $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    report_tns -max
    report_tns -min
}
