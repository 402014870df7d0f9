# All-layer ECO on release 1.1's final database: the per-link mask register
#
# The mask register, its decode and read-back are added beside the register
# block, and each link's gate beside its unpacker. No placed cell moves or goes:
# new cells take free sites near their loads, and only the fillers under them
# are taken out. The new flops go on the nearest scan chain and take their
# clock, reset and scan enable from the nearest leaves of those trees.

source flow/settings.tcl
read_libraries {slow fast}
read_db $::env(RELEASE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/mpu_func.sdc
source $rc_tcl
set_extraction_rules_file $rcx_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set links 16
set vt L

# Names as the database keeps them, with the brackets of bus bits escaped
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Lookups that must find exactly one object
proc instance {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "link_mask: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "link_mask: [$inst getName]/$pin is not connected"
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

proc midpoint {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# New cells and nets
# Each new cell starts at the given point and is legalized later. Its pins are
# given as pin net pairs.
set new_cells {}
set new_nets {}
set touched_nets {}

proc add_net {name} {
    global block new_nets
    set name [escaped $name]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "link_mask: the name $name is taken"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    return $net
}

# The flow marks the scan enable tree dont_touch, which also refuses new pins,
# so the mark is lifted for the connection alone.
proc connect {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc add_cell {name cell point pins} {
    global db block new_cells vt
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "link_mask: no cell ${cell}_ASAP7_75t_$vt"
    }
    if {[$block findNet [escaped $name]] ne "NULL" || [$block findInst [escaped $name]] ne "NULL"} {
        error "link_mask: the name $name is taken"
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    foreach {pin net} $pins {
        connect [$inst findITerm $pin] $net
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[lindex $point 0] - $width / 2}] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

# Moves an existing input pin onto a new net
proc rewire {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend touched_nets $old
    $iterm disconnect
    connect $iterm $net
    return $old
}

# Nets of a buffer tree with their polarity
# From the root, through buffers and inverters only. Each entry is the net,
# 1 where it carries the root's value and 0 where it is inverted, and the
# place of its driver.
proc tree_nets {root} {
    set driver [$root getFirstOutput]
    set place {0 0}
    if {$driver ne "NULL"} {
        set place [center [$driver getInst]]
    }
    set found [list [list $root 1 $place]]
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
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} {
                continue
            }
            lappend found [list $out_net $next [center $inst]]
            lappend queue [list $out_net $next]
        }
    }
    return $found
}

# The leaf net whose driver is nearest to a point, with its polarity
# A leaf drives no buffer or inverter of its tree, so that a new load slows no
# trunk. Each leaf takes at most two new loads. Polarity -1 takes either.
set tree_loads {}
proc nearest_tree_net {tree polarity point} {
    global tree_loads
    set best ""
    set best_distance 0
    foreach entry $tree {
        lassign $entry net net_polarity place
        if {($polarity >= 0 && $net_polarity != $polarity)
            || ([dict exists $tree_loads $net] && [dict get $tree_loads $net] >= 2)} {
            continue
        }
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set trunk 1
                break
            }
        }
        if {$trunk} {
            continue
        }
        set d [distance $place $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_polarity $net_polarity
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "link_mask: no leaf net of polarity $polarity"
    }
    dict incr tree_loads $best
    return [list $best $best_polarity]
}

# Pins of every net, to tell later which nets the change reached
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Existing registers that the change reads or feeds
set request [instance {bridge.access_request$_SDFF_PP0_}]
set write [instance {bridge.access_write$_DFFE_PP_}]
foreach bit {0 1 2 3 4 10} {
    set address_n($bit) [pin_net [instance "bridge.access_address\[$bit\]\$_DFFE_PP_"] QN]
}
for {set link 0} {$link < $links} {incr link} {
    set write_data($link) [instance "bridge.access_write_data\[$link\]\$_DFFE_PP_"]
    set read_data($link) [instance "registers.access_read_data\[$link\]\$_DFFE_PP_"]
    set header($link) [instance "links\[$link\].unpacker.header_pending\$_DFF_P_"]
}

# Trees
# The core reset leaves its synchronizer through the scan bypass, a NOR2 with
# scan_mode and an OR2, whose output is high while the core runs. Its buffer
# tree carries both polarities.
set sync_stage [instance {core_reset_sync.stage2$_DFF_P_}]
set bypass ""
foreach iterm [[pin_net $sync_stage QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match NOR2* [[$inst getMaster] getName]]} {
        set bypass $inst
    }
}
if {$bypass eq ""} {
    error "link_mask: no scan bypass after the core reset synchronizer"
}
set bypass_or ""
foreach iterm [[pin_net $bypass Y] getITerms] {
    if {[string match OR2* [[[$iterm getInst] getMaster] getName]]} {
        set bypass_or [$iterm getInst]
    }
}
if {$bypass_or eq ""} {
    error "link_mask: no OR2 after the core reset bypass"
}
set reset_tree [tree_nets [pin_net $bypass_or Y]]
set scan_enable_tree [tree_nets [$block findNet scan_en]]

# Leaves of the core clock tree
# Only leaves that reach the core clock through buffers alone, so that no new
# flop sits behind a clock gate.
set clock_leaves {}
foreach entry [tree_nets [$block findNet clk_core]] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_leaves $entry
            break
        }
    }
}
puts "link_mask: [llength $reset_tree] reset nets, [llength $scan_enable_tree] scan enable nets,\
    [llength $clock_leaves] clock leaves"

# The nearest leaf that has taken fewer than two new flops
# Each new sink delays its leaf a little, and the register block's leaves
# also launch its slowest paths, so the new flops are spread over them.
set leaf_sinks {}
proc nearest_leaf {point} {
    global clock_leaves leaf_sinks
    set best ""
    foreach entry $clock_leaves {
        lassign $entry net polarity place
        if {[dict exists $leaf_sinks $net] && [dict get $leaf_sinks $net] >= 2} {
            continue
        }
        set d [distance $place $point]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    dict incr leaf_sinks $best
    return $best
}

# Scan flops of the core clock that a new flop may go in front of
# Synchronizer stages and the chain heads stay as they are.
set chain_flops {}
foreach entry $clock_leaves {
    foreach iterm [[lindex $entry 0] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[regexp {synchronizer|sync|stage} [$inst getName]]} {
            continue
        }
        set si [pin_net $inst SI]
        if {[$si getBTerms] ne ""} {
            continue
        }
        lappend chain_flops $inst
    }
}

proc nearest_flop {point} {
    global chain_flops
    set best ""
    foreach inst $chain_flops {
        set d [distance [center $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

# Before the change
# Fillers are put back later wherever no new cell has gone. Every existing cell
# and every net that the change does not reach are kept from the repairs.
set pins_before [net_pins $block]
set cells_before {}
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    } else {
        dict set cells_before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

global_route -start_incremental

# Address decode
# A register access to word 5 of the configuration page, as the register
# block decodes it: request, not a LUT access, bits 4 and 3 low, bits 2:0 = 5.
set decode_point [midpoint [lmap inst [list $request $write] {center $inst}]]
set page [add_net registers.link_mask_page]
set select_high [add_net registers.link_mask_select_high]
set select_n [add_net registers.link_mask_select_n]
set select [add_net registers.link_mask_select]
set write_enable [add_net registers.link_mask_write]
set write_enable_n [add_net registers.link_mask_write_n]
add_cell registers.link_mask_page_gate AND4x1 $decode_point \
    [list A $address_n(10) B $address_n(4) C $address_n(3) D $address_n(1) Y $page]
add_cell registers.link_mask_select_high_gate NOR3x1 $decode_point \
    [list A [pin_net $request QN] B $address_n(2) C $address_n(0) Y $select_high]
add_cell registers.link_mask_select_gate NAND2x1 $decode_point [list A $page B $select_high Y $select_n]
add_cell registers.link_mask_select_inverter INVx1 $decode_point [list A $select_n Y $select]
add_cell registers.link_mask_write_gate NOR2x1 $decode_point [list A $select_n B [pin_net $write QN] Y $write_enable]
add_cell registers.link_mask_write_inverter INVx1 $decode_point [list A $write_enable Y $write_enable_n]
foreach net [list [pin_net $request QN] [pin_net $write QN] {*}[lmap bit {0 1 2 3 4 10} {set address_n($bit)}]] {
    lappend touched_nets $net
}

# Mask bits
# Each flop holds the mask bit inverted at QN. It loads the write data while the
# write is decoded, holds otherwise, and clears on the core reset. The inverted
# bit gates the link's header_pending, and the true bit joins the read data of
# the register access.
set reset_source {}
set scan_successors {}
set scan_enable_source {}
set clock_source {}
for {set link 0} {$link < $links} {incr link} {
    set data_n [pin_net $write_data($link) QN]
    set point [midpoint [list [center $write_data($link)] [center $read_data($link)]]]
    lassign [nearest_tree_net $reset_tree -1 $point] reset reset_polarity
    set scan_enable [lindex [nearest_tree_net $scan_enable_tree 1 $point] 0]
    set clock [nearest_leaf $point]
    lappend touched_nets $data_n $reset $scan_enable $clock
    dict lappend reset_source [$reset getName] $link
    dict lappend scan_enable_source [$scan_enable getName] $link
    dict lappend clock_source [$clock getName] $link

    set mask_n [add_net "registers.link_mask_n\[$link\]"]
    set mask [add_net "registers.link_mask\[$link\]"]
    set next [add_net "registers.link_mask_next\[$link\]"]
    set hold [add_net "registers.link_mask_load\[$link\]"]
    set hold_pins [list A1 $write_enable A2 $data_n B1 $write_enable_n B2 $mask_n Y $hold]
    if {$reset_polarity == 0} {
        # The leaf carries the reset itself
        add_cell "registers.link_mask_hold\[$link\]" AO22x1 $point $hold_pins
        add_cell "registers.link_mask_clear\[$link\]" NOR2x1 $point [list A $hold B $reset Y $next]
    } else {
        # The leaf carries the inverted reset, high while the core runs
        add_cell "registers.link_mask_hold\[$link\]" AOI22x1 $point $hold_pins
        add_cell "registers.link_mask_clear\[$link\]" AND2x2 $point [list A $hold B $reset Y $next]
    }

    # Scan: in front of the nearest flop of a core chain
    set successor [nearest_flop $point]
    set scan_in [pin_net $successor SI]
    lappend touched_nets $scan_in
    set flop [add_cell "registers.link_mask\[$link\]\$_DFFE_PP_" SDFHx1 $point \
        [list CLK $clock D $next SE $scan_enable SI $scan_in QN $mask_n]]
    rewire $successor SI $mask_n
    lappend scan_successors $successor
    lappend chain_flops $flop
    puts "link_mask: bit $link scan flop in front of [$successor getName]"

    # Read-back, beside the read data register
    add_cell "registers.link_mask_inverter\[$link\]" INVx1 $point [list A $mask_n Y $mask]
    set read_next [add_net "registers.link_mask_read\[$link\]"]
    set read_old [rewire $read_data($link) D $read_next]
    add_cell "registers.link_mask_read_gate\[$link\]" AO21x1 [center $read_data($link)] \
        [list A1 $select A2 $mask B $read_old Y $read_next]

    # Gate beside the link's unpacker
    set header_next [add_net "links\[$link\].unpacker.header_pending_masked"]
    set header_old [rewire $header($link) D $header_next]
    add_cell "links\[$link\].unpacker.header_pending_mask" AND2x2 [center $header($link)] \
        [list A $header_old B $mask_n Y $header_next]
}
dict for {name bits} $reset_source {
    puts "link_mask: reset from $name for bits $bits"
}
dict for {name bits} $scan_enable_source {
    puts "link_mask: scan enable from $name for bits $bits"
}
dict for {name bits} $clock_source {
    puts "link_mask: clock from $name for bits $bits"
}

# Address check of the slave
# The register page's term of the check was h[4:2] <= 4, an OR4 that reads
# NOR2(h2, h3) and the inverted h4. Word 5 is mapped when that input takes the
# inverted h3 alone.
set h3 [[[$block findBTerm {ahb_haddr[3]}] getNet] getITerms]
set h3_buffer [[lindex $h3 0] getInst]
set h3_net [pin_net $h3_buffer Y]
set page_check ""
foreach iterm [$h3_net getITerms] {
    set nor [$iterm getInst]
    if {![string match NOR2* [[$nor getMaster] getName]]} {
        continue
    }
    foreach load [[pin_net $nor Y] getITerms] {
        if {[string match OR4* [[[$load getInst] getMaster] getName]]} {
            lappend page_check $load
        }
    }
}
if {[llength $page_check] != 1} {
    error "link_mask: [llength $page_check] OR4 inputs behind NOR2(h2, h3), not one"
}
set page_check [lindex $page_check 0]
set h3_n [add_net slave.haddr_3_n]
add_cell slave.word_5_mapped INVx1 [center [$page_check getInst]] [list A $h3_net Y $h3_n]
lappend touched_nets $h3_net
rewire [$page_check getInst] [[$page_check getMTerm] getName] $h3_n

puts "link_mask: [llength $new_cells] cells and [llength $new_nets] nets added"


# Legal places for the new cells only
proc legalize {} {
    global block cells_before
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# Repairs reach the new cells and the nets that the change touched alone
set clock_nets [lmap entry $clock_leaves {lindex $entry 0}]
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set open_nets [lsort -unique [lmap net [concat $touched_nets $new_nets] {$net getName}]]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && ($name ni $open_nets || $net in $clock_nets)} {
        $net setDoNotTouch 1
    }
}

# Long nets
# The mask runs from the register block to each unpacker, so its nets are
# buffered for the slew and load limits.
estimate_parasitics -placement
repair_design
legalize

# Nets that the change reached, by their pins
proc changed_nets {block pins_before} {
    set changed {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Routing of the changed nets
# Only their wires are taken out, and the router keeps every other net's
# wires as they are, since those nets are dont_touch. The changed nets lose
# the mark while they are routed, the scan enable and clock nets among them.
proc route_changed {changed} {
    global block results_dir route_seed
    set marked {}
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend marked $net
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # Pins held apart
    # The router takes every net on a pin for routing again, since release
    # 1.1 lengthened the link pins after their wires were laid. A net that
    # joins its pin to one cell pin is left with that cell pin alone while the
    # router runs, so that it is not routed, and joins its pin again after.
    set held {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
            || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1 || [$net getName] in $changed} {
            continue
        }
        lappend held [list $bterm $net [[$net getWire] getLength] [$net isDoNotTouch]]
        $net setDoNotTouch 0
        $bterm disconnect
    }
    detailed_route -output_drc $results_dir/link_mask_drc.rpt -or_seed $route_seed
    set moved 0
    foreach entry $held {
        lassign $entry bterm net length kept
        $bterm connect $net
        $net setDoNotTouch $kept
        if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
            incr moved
        }
    }
    if {$moved > 0} {
        error "link_mask: the router changed the wires of $moved nets on pins that it was to leave"
    }
    puts "link_mask: [llength $held] nets on pins held apart from the router, none changed;\
        [detailed_route_num_drvs] markers while apart, most of them at the unjoined pins"

    foreach net $marked {
        $net setDoNotTouch 1
    }
    drt::check_drc -output_file $results_dir/link_mask_drc.rpt
    set category [$block findMarkerCategory DRC]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

set rerouted [changed_nets $block $pins_before]
set markers [route_changed $rerouted]
puts "link_mask: [llength $rerouted] nets routed, $markers router markers"

# Setup and hold on the changed paths
# The ends that the change reached are the new flops and the pins it rewired.
# Where one misses the flow's margin, the nets along its worst path may take
# buffers, while every existing cell keeps its size and place.
set changed_ends {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend changed_ends "[$inst getName]/D" "[$inst getName]/SI"
    }
}
for {set link 0} {$link < $links} {incr link} {
    lappend changed_ends "[$read_data($link) getName]/D" "[$header($link) getName]/D"
}
foreach inst $scan_successors {
    lappend changed_ends "[$inst getName]/SI"
}

proc failing_ends {ends} {
    global eco_setup_margin eco_hold_margin
    set failing {}
    foreach end $ends {
        set pin [get_pins $end]
        foreach {delay margin} [list max $eco_setup_margin min $eco_hold_margin] {
            foreach corner {slow fast} {
                set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
                if {$path ne "" && [get_property $path slack] < $margin} {
                    lappend failing [list $end $delay $corner [get_property $path slack] $path]
                }
            }
        }
    }
    return $failing
}

extract_for_timing $results_dir/link_mask.spef
set round 0
set failing [failing_ends $changed_ends]
while {[llength $failing] > 0 && $round < $eco_rounds} {
    incr round
    set released {}
    foreach entry $failing {
        lassign $entry end delay corner slack path
        puts [format "link_mask: round %d repairs %s %s at %s (%.1f ps)" $round $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $end $slack]
        foreach point [get_property $path points] {
            set net [$block findNet [get_full_name [get_property [get_property $point pin] net]]]
            if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $clock_nets} {
                $net setDoNotTouch 0
                lappend released $net
            }
        }
    }
    set pins_round [net_pins $block]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning
    set_dont_use $hold_cells
    legalize
    foreach net $released {
        $net setDoNotTouch 1
    }
    set round_nets [changed_nets $block $pins_round]
    lappend rerouted {*}$round_nets
    set markers [route_changed $round_nets]
    puts "link_mask: round $round routed [llength $round_nets] nets, $markers router markers"
    extract_for_timing $results_dir/link_mask.spef
    set failing [failing_ends $changed_ends]
}
foreach entry $failing {
    lassign $entry end delay corner slack
    puts [format "link_mask: still failing %s %s at %s (%.1f ps)" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $end $slack]
}


# Fillers back
# Each filler returns to its place unless a new cell overlaps it, and the
# gaps left beside new cells get fillers of their own.
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set left_out 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set overlaps 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                set overlaps 1
                break
            }
        }
    }
    if {$overlaps} {
        incr left_out
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix FILLER_LINK_MASK_ $filler_cells
global_connect
check_placement -verbose
puts "link_mask: $restored fillers back in place, $left_out left out under new cells"

# Checks
check_antennas -report_file $results_dir/6_final_antennas.rpt
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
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
if {$markers > 0 || [llength $unrouted] > 0} {
    error "link_mask: $markers router markers and [llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}

# Existing cells as they were
set moved {}
set resized {}
set removed {}
dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[lindex $state 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } elseif {[lrange $state 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved] + [llength $resized] + [llength $removed] > 0} {
    error "link_mask: existing cells changed: moved [lrange $moved 0 4], resized [lrange $resized 0 4],\
        removed [lrange $removed 0 4]"
}

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $filler_cells $results_dir/6_final.v

# Summary
set added {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before [$inst getName]] && $master ni $filler_cells} {
        dict incr added $master
    }
}
set rerouted [lsort -unique $rerouted]
set summary [open $results_dir/link_mask_summary.txt w]
puts $summary "Cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
    puts $summary [format "  %-28s %4d" $master [dict get $added $master]]
}
puts $summary "Cells moved, resized or removed: 0"
puts $summary "Fillers left out under new cells: $left_out"
puts $summary "Nets routed: [llength $rerouted] ([llength $new_nets] new before repairs)"
puts $summary "Repair rounds: $round"
puts $summary "\nNets routed\n  [join $rerouted "\n  "]"
close $summary
puts "link_mask: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, [llength $rerouted] nets routed,\
    $round repair rounds"

# Timing on extracted wires
extract_for_timing $results_dir/6_final.spef
report_corner_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_final_limits.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $results_dir/6_final_hold.txt
# The changed paths, each end at both corners, and the worst of them
set stream [open $results_dir/link_mask_ends.txt w]
set worst {}
foreach end $changed_ends {
    foreach {delay corner} {max slow max fast min slow min fast} {
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay $delay -scenes $corner] 0]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set slack [get_property $path slack]
        puts $stream [format "%-6s %-6s %8.1f  %s" $corner $check $slack $end]
        if {![dict exists $worst "$corner $check"] || $slack < [lindex [dict get $worst "$corner $check"] 0]} {
            dict set worst "$corner $check" [list $slack $end]
        }
    }
}
close $stream
dict for {key value} $worst {
    puts [format "link_mask: changed paths: %s slack %.1f ps at %s" $key {*}$value]
}
