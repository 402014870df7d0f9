# Metal-only ECO on release 2.1's final database: configuration kept through a core reset
#
# The configuration registers take their reset from a new synchronizer of the
# fabric reset, and INFO reads revision 1. Every new function is built from the
# spare cells that release 2.0 placed; no cell is added, removed, resized or
# moved, so only the wiring changes.

source flow/settings.tcl
read_libraries {slow fast}
read_db $::env(RELEASE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/mpu_func.sdc
read_sdc constraints/mpu_config_keep_func.sdc
source $rc_tcl
set_extraction_rules_file $rcx_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names as the database keeps them, with the brackets of bus bits escaped
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc instance {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "config_keep: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "config_keep: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {dbu_value} {
    global dbu
    return [format %.1f [expr {double($dbu_value) / $dbu}]]
}

# Pins of every net, to tell later which nets the change reached
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
        dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return $pins
}

proc changed_nets {block pins_before} {
    set changed {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# The flow marks the scan enable tree dont_touch, which also refuses new pins,
# so the mark is lifted for the connection alone.
proc connect {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    connect $iterm $net
    return $old
}

proc add_net {name} {
    global block
    set name [escaped $name]
    if {[$block findNet $name] ne "NULL"} {
        error "config_keep: the net name $name is taken"
    }
    return [odb::dbNet_create $block $name]
}

# Spare cells
# A spare is taken by cluster and kind. Its inputs leave the cluster's tie
# net, its output drives a new net, and its distance to the loads is kept for
# the run record.
set used_spares {}
proc spare {cluster kind} {
    global block used_spares
    for {set index 0} {1} {incr index} {
        set inst [$block findInst "spare_${cluster}_${kind}_$index"]
        if {$inst eq "NULL"} {
            error "config_keep: cluster $cluster has no free $kind"
        }
        if {[$inst getName] ni $used_spares} {
            break
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
            || ![string match spare_*_tie [[$iterm getNet] getName]])} {
            error "config_keep: [$inst getName] is not a free spare"
        }
    }
    # Spares are dont_touch, which refuses new connections
    $inst setDoNotTouch 0
    lappend used_spares [$inst getName]
    return $inst
}

proc use_spare {cluster kind inputs output} {
    set inst [spare $cluster $kind]
    foreach {pin net} $inputs {
        rewire $inst $pin $net
    }
    set out_pin [lindex $output 0]
    set net [add_net [lindex $output 1]]
    connect [$inst findITerm $out_pin] $net
    return $inst
}

# Nets of a buffer tree with their polarity, from its root
proc tree_nets {root} {
    set found [dict create [$root getName] 1]
    set queue [list [list $root 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $cell]} {
                set next $polarity
            } elseif {[regexp {^INV} $cell]} {
                set next [expr {!$polarity}]
            } else {
                continue
            }
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net ne "NULL" && ![dict exists $found [$out_net getName]]} {
                dict set found [$out_net getName] $next
                lappend queue [list $out_net $next]
            }
        }
    }
    return $found
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Registers that a gate's output reaches through logic
proc reached_registers {inst} {
    set found {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue gate]
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_register $next]} {
                    lappend found [plain [$next getName]]
                } elseif {[$next getName] ni $seen} {
                    lappend seen [$next getName]
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Before the change
set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set global_before [net_pins $block]

# Core reset tree
# The core reset leaves its synchronizer through the scan bypass, an OA21 of the
# second stage's QN, scan_mode and the port, and a buffer tree carries it in
# both polarities.
set core_stage [instance {core_reset_sync.stage2$_DFF_P_}]
set bypass ""
foreach iterm [[pin_net $core_stage QN] getITerms] {
    if {[string match OA21* [[[$iterm getInst] getMaster] getName]]} {
        set bypass [$iterm getInst]
    }
}
if {$bypass eq ""} {
    error "config_keep: no scan bypass after the core reset synchronizer"
}
set reset_tree [tree_nets [pin_net $bypass Y]]
puts "config_keep: core reset [[pin_net $bypass Y] getName] reaches [dict size $reset_tree] nets"

# Configuration registers and their reset pins
# Each register's next-state logic is searched from D back to the first
# register. A gate pin on the reset tree moves to the new reset of the same
# polarity where the gate reaches configuration registers alone; a gate shared
# with other registers is copied onto a spare first.
set config_pattern {^registers\.(depth_setting|phi_window|eta_window|phi_weight|eta_weight|link_mask)\[[0-9]+\]}
set config_registers {}
foreach inst [$block getInsts] {
    if {[regexp $config_pattern [plain [$inst getName]]] && [is_register $inst]} {
        lappend config_registers [plain [$inst getName]]
    }
}
if {[llength $config_registers] != 35} {
    error "config_keep: [llength $config_registers] configuration registers, not 35"
}
set reset_pins {}
set shared_gates {}
foreach name $config_registers {
    set seen {}
    set queue [list [pin_net [instance $name] D]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set gate [$driver getInst]
        if {[is_register $gate] || [$gate getName] in $seen} {
            continue
        }
        lappend seen [$gate getName]
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set input [$iterm getNet]
            if {[dict exists $reset_tree [$input getName]]} {
                set key [list [$gate getName] [[$iterm getMTerm] getName]]
                set outside [lsearch -all -inline -not -regexp [reached_registers $gate] $config_pattern]
                if {[llength $outside]} {
                    dict set shared_gates [$gate getName] [list [[$iterm getMTerm] getName] $outside]
                } else {
                    dict set reset_pins $key [dict get $reset_tree [$input getName]]
                }
            } else {
                lappend queue $input
            }
        }
    }
}
puts "config_keep: [dict size $reset_pins] reset pins of the configuration registers,\
    [dict size $shared_gates] gates shared with other registers"
dict for {gate entry} $shared_gates {
    puts "config_keep: [lindex $entry 0] of $gate is shared with [join [lindex $entry 1] {, }]"
}

# Read data bit 16
# The register's next state is AO32(hold & q | load & X), where X is the LUT's
# bit 16, already qualified by the LUT answer. X gains the INFO read, which is
# the register access on the main page (_1252_) at word 0 (_1592_).
set read_bit [instance {registers.access_read_data[16]$_DFFE_PP_}]
set read_gate [[[pin_net $read_bit D] getFirstOutput] getInst]
if {![string match AO32* [[$read_gate getMaster] getName]]} {
    error "config_keep: [$read_gate getName] in front of read data bit 16 is not an AO32"
}
set main_page [$block findNet {registers._1252_}]
set word_zero [$block findNet {registers._1592_}]
foreach net [list $main_page $word_zero] {
    if {$net eq "NULL"} {
        error "config_keep: the INFO decode nets are missing"
    }
}
puts "config_keep: read data bit 16 loads through [$read_gate getName]"

# Spares and places
set cluster_reset r1_c2
set cluster_depth r3_c1
proc cluster_center {cluster} {
    global block
    set inst [$block findInst "spare_${cluster}_tielo"]
    if {$inst eq "NULL"} {
        set inst [$block findInst "spare_${cluster}_inv_0"]
    }
    return [center $inst]
}

global_route -start_incremental

# Fabric reset, behind the hold buffer at its port
set port_buffer [instance hold10511]
if {[pin_net $port_buffer A] ne [[$block findBTerm ahb_hresetn] getNet]} {
    error "config_keep: hold10511 does not buffer the ahb_hresetn port"
}
set fabric_reset [pin_net $port_buffer Y]

# Synchronizer
# Two spare flops on the core leaf and scan enable of a nearby chain flop, and
# stitched in front of it. The inverter between them stores the second stage
# with the register's polarity.
set scan_mode [[$block findBTerm scan_mode] getNet]
set here [cluster_center $cluster_reset]
set successor ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || [regexp {sync|stage} [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk_core [$clock getName]]} {
        continue
    }
    set source [[$inst findITerm SI] getNet]
    if {$source eq "NULL" || [$source getBTerms] ne "" || [$source getFirstOutput] eq "NULL"
        || ![string match SDFH* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
        continue
    }
    set d [distance [center $inst] $here]
    if {$successor eq "" || $d < $best} {
        set successor $inst
        set best $d
    }
}
set leaf [pin_net $successor CLK]
set scan_enable [pin_net $successor SE]
set chain_in [pin_net $successor SI]
puts "config_keep: synchronizer on [$leaf getName] and [$scan_enable getName], in front of\
    [$successor getName] ([microns $best] um)"

set stage1 [use_spare $cluster_reset sdfh [list CLK $leaf D $fabric_reset SE $scan_enable SI $chain_in] \
    {QN config_reset_sync.stage1_n}]
set stage1_n [pin_net $stage1 QN]
set link [use_spare $cluster_reset inv [list A $stage1_n] {Y config_reset_sync.stage1}]
set stage2 [use_spare $cluster_reset sdfh [list CLK $leaf D [pin_net $link Y] SE $scan_enable SI $stage1_n] \
    {QN config_reset_sync.stage2_n}]
rewire $successor SI [pin_net $stage2 QN]

# Bypass and reset
# config_reset = scan_mode ? !ahb_hresetn : !stage2
set held [use_spare $cluster_reset nor2 [list A [pin_net $stage2 QN] B $scan_mode] {Y config_reset_sync.held}]
set reset_gate [use_spare $cluster_reset aoi21 [list A1 $scan_mode A2 $fabric_reset B [pin_net $held Y]] \
    {Y config_reset}]
set config_reset [pin_net $reset_gate Y]
set reset_inverter [use_spare $cluster_reset inv [list A $config_reset] {Y config_reset_n}]
set config_reset_n [pin_net $reset_inverter Y]

# Loads by polarity
# Reset-polarity pins take a buffer of their own. Pins of the inverted reset go
# to a buffer in the cluster nearest them, the depth register's to its own.
set loads_high {}
set loads_low {}
dict for {key polarity} $reset_pins {
    lassign $key gate pin
    if {$polarity} {
        lappend loads_high [list [$block findInst $gate] $pin]
    } else {
        lappend loads_low [list [$block findInst $gate] $pin]
    }
}

# Shared gates
# Only the depth register's bit 1 shares a gate (NAND2 of its QN and the
# inverted reset, with the timer's depth). A spare NAND2 beside the depth
# register takes the register's side.
set copies {}
dict for {gate entry} $shared_gates {
    set inst [$block findInst $gate]
    set cell [[$inst getMaster] getName]
    if {![string match NAND2* $cell]} {
        error "config_keep: no spare copy for the shared $cell $gate"
    }
    set reset_pin [lindex $entry 0]
    set other_pin [expr {$reset_pin eq "A" ? "B" : "A"}]
    if {[dict get $reset_tree [[pin_net $inst $reset_pin] getName]] != 0} {
        error "config_keep: $gate reads the reset, not its inverse"
    }
    set copy [use_spare $cluster_depth nand2 [list $other_pin [pin_net $inst $other_pin]] \
        [list Y "[$inst getName]_config"]]
    lappend loads_low [list $copy $reset_pin]
    set moved 0
    foreach load [[pin_net $inst Y] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set user [$load getInst]
        set reached [expr {[is_register $user] ? [list [plain [$user getName]]] : [reached_registers $user]}]
        if {[llength $reached] && [llength [lsearch -all -inline -not -regexp $reached $config_pattern]] == 0} {
            rewire $user [[$load getMTerm] getName] [pin_net $copy Y]
            incr moved
        }
    }
    if {$moved == 0} {
        error "config_keep: no load of $gate belongs to the configuration registers alone"
    }
    lappend copies [list $gate [$copy getName] $moved]
}

set group_high [use_spare $cluster_reset buf [list A $config_reset] {Y config_reset_buffered}]
foreach load $loads_high {
    rewire [lindex $load 0] [lindex $load 1] [pin_net $group_high Y]
}
set depth_center [cluster_center $cluster_depth]
set group_low [use_spare $cluster_reset buf [list A $config_reset_n] {Y config_reset_n_buffered}]
set group_depth [use_spare $cluster_depth buf [list A $config_reset_n] {Y config_reset_n_depth}]
set low_counts {0 0}
foreach load $loads_low {
    lassign $load inst pin
    if {[distance [center $inst] $depth_center] < [distance [center $inst] $here]} {
        rewire $inst $pin [pin_net $group_depth Y]
        lset low_counts 1 [expr {[lindex $low_counts 1] + 1}]
    } else {
        rewire $inst $pin [pin_net $group_low Y]
        lset low_counts 0 [expr {[lindex $low_counts 0] + 1}]
    }
}
puts "config_keep: [llength $loads_high] reset pins on [[pin_net $group_high Y] getName],\
    [lindex $low_counts 0] on [[pin_net $group_low Y] getName], [lindex $low_counts 1] on\
    [[pin_net $group_depth Y] getName]"

# Revision bit
set revision [use_spare $cluster_reset ao22 [list A1 $main_page A2 $word_zero B1 [pin_net $read_gate B2] \
    B2 [pin_net $read_gate B2]] {Y registers.info_revision}]
rewire $read_gate B2 [pin_net $revision Y]

foreach name $used_spares {
    [$block findInst $name] setDoNotTouch 1
}
puts "config_keep: [llength $used_spares] spare cells used"

# Distances from each used spare to its loads
set distances {}
foreach name $used_spares {
    set inst [$block findInst $name]
    set farthest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set farthest [expr {max($farthest, [distance [center $inst] [center [$load getInst]]])}]
            }
        }
    }
    lappend distances [list $name [[$inst getMaster] getName] [microns [lindex [center $inst] 0]] \
        [microns [lindex [center $inst] 1]] [microns $farthest]]
}

# Routing of the changed nets
# Only their wires are taken out. The router keeps the others where it can;
# what it moves is counted against the start after routing.
set rerouted [changed_nets $block $pins_before]
foreach name $rerouted {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/config_keep_drc.rpt -or_seed $route_seed
puts "config_keep: [llength $rerouted] nets routed, [detailed_route_num_drvs] router markers"

# Timing of the new paths
set changed_ends {}
foreach name $config_registers {
    lappend changed_ends "$name/D"
}
lappend changed_ends "[plain [$read_bit getName]]/D" "[plain [$stage2 getName]]/D" \
    "[plain [$stage2 getName]]/SI" "[plain [$successor getName]]/SI"
extract_for_timing $results_dir/config_keep.spef
set stream [open $results_dir/config_keep_ends.txt w]
set worst {}
foreach end $changed_ends {
    foreach {delay corner} {max slow max fast min slow min fast} {
        set path [lindex [find_timing_paths -to [get_pins [escaped $end]] -path_delay $delay -scenes $corner] 0]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts $stream [format "%-6s %-6s %8s  %s" $corner $check untimed $end]
            continue
        }
        set slack [get_property $path slack]
        puts $stream [format "%-6s %-6s %8.1f  %s" $corner $check $slack $end]
        if {![dict exists $worst "$corner $check"] || $slack < [lindex [dict get $worst "$corner $check"] 0]} {
            dict set worst "$corner $check" [list $slack $end]
        }
    }
}
close $stream
dict for {key value} $worst {
    puts [format "config_keep: changed paths: %s slack %.1f ps at %s" $key {*}$value]
}

# Checks
check_antennas -report_file $results_dir/6_final_antennas.rpt
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {$markers > 0 || [llength $unrouted] > 0} {
    error "config_keep: $markers router markers and [llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}

# Every cell as it was
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "config_keep: cells differ from the start: [lrange $changed 0 4]"
}

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $filler_cells $results_dir/6_final.v

# Summary
set summary [open $results_dir/config_keep_summary.txt w]
puts $summary "Cells added, removed, resized or moved: 0"
puts $summary "Spare cells used: [llength $used_spares]"
foreach entry $distances {
    puts $summary [format "  %-28s %-22s at %7s %7s um, farthest load %6s um" {*}$entry]
}
puts $summary "Reset pins moved: [expr {[llength $loads_high] + [llength $loads_low]}]"
foreach entry $copies {
    puts $summary "Shared gate [lindex $entry 0] copied onto [lindex $entry 1] for [lindex $entry 2] loads"
}
puts $summary "Scan: synchronizer in front of [$successor getName] on [$leaf getName]"
puts $summary "Nets routed: [llength $rerouted]"
puts $summary "\nNets routed\n  [join [lsort $rerouted] "\n  "]"
close $summary

# Timing on extracted wires
extract_for_timing $results_dir/6_final.spef
report_corner_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_limits.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_hold.txt
