# Clock trees of mpu: scan enable tree, clk_core and ahb_hclk trees, SRAM clocks, repair

source flow/settings.tcl
source tools/layout_hooks.tcl
read_libraries {slow fast}
read_db $results_dir/3_place.odb
read_sdc constraints/mpu_func.sdc
source $rc_tcl
set_dont_use $dont_use
unset_dont_use {SDFH*}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits {x y item} triples into groups of at most size, by halving along the
# longer side of their box with the count of groups shared out in proportion
proc split_groups {points size {groups 0}} {
    if {$groups == 0} {
        set groups [expr {([llength $points] + $size - 1) / $size}]
    }
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set left_groups [expr {$groups / 2}]
    set cut [expr {[llength $sorted] * $left_groups / $groups}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $left_groups] \
        [split_groups [lrange $sorted $cut end] $size [expr {$groups - $left_groups}]]]
}

# Buffers and inverters of the scan_en net below its port buffer, and the pins
# that they drive
proc scan_enable_tree {block} {
    set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
    if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
        error "cts: scan_en has no port buffer of its own"
    }
    set cells {}
    set sinks {}
    set pending [list [[output_iterm [[lindex $port_loads 0] getInst]] getNet] 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend cells $inst
                lappend pending [[output_iterm $inst] getNet] $inverted
            } elseif {[regexp {^INVx} [[$inst getMaster] getName]]} {
                lappend cells $inst
                lappend pending [[output_iterm $inst] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                error "cts: [$inst getName] reads scan_en inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $cells $sinks]
}

# Scan enable tree
# Repair in placement buffers scan_en into chains of buffers and inverter
# pairs 15 to 19 deep. They are taken out, and the net is rebuilt as a tree of
# clusters by place: leaf buffers drive up to scan_leaf_size pins, each level
# above drives up to scan_branch_size buffers, and the port buffer, resized
# like the levels above the leaves, drives the top level.
set scan_root [[output_iterm [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]] getNet]
lassign [scan_enable_tree $block] old_cells scan_sinks
foreach iterm $scan_sinks {
    $iterm disconnect
}
foreach inst $old_cells {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts: scan_en had [llength $old_cells] buffers and inverters, [llength $scan_sinks] pins"

set scan_master [$db findMaster $scan_leaf_cell]
set points [lmap iterm $scan_sinks {concat [centre $iterm] [list $iterm]}]
set size $scan_leaf_size
set level 0
while {[llength $points] > $scan_branch_size} {
    set next {}
    set index 0
    foreach group [split_groups $points $size] {
        # A net and an instance of one name clash in the netlist
        set name scan_en_tree_${level}_$index
        set buffer [odb::dbInst_create $block $scan_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [output_iterm $buffer] connect $net
        set x 0
        set y 0
        foreach point $group {
            lassign $point px py iterm
            $iterm connect $net
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation [expr {$x - [$scan_master getWidth] / 2}] [expr {$y - [$scan_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [input_iterm $buffer]]
        incr index
    }
    puts "cts: scan_en level $level has [llength $next] buffers"
    set points $next
    set size $scan_branch_size
    set scan_master [$db findMaster $scan_branch_cell]
    incr level
}
foreach point $points {
    [lindex $point 2] connect $scan_root
}
[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] swapMaster $scan_master
detailed_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them. They are hung on the register tree
# after it is built.
# With gated SRAM clocks the gate beside each SRAM comes off instead, and the
# SRAM stays on its output.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend srams $inst
    if {$sram_clock_gates} {
        set gate [driver [[$inst findITerm clk] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName] has no clock gate of its own"
        }
        dict set sram_gates [$inst getName] $gate
        [$gate findITerm CLK] disconnect
    } else {
        [$inst findITerm clk] disconnect
    }
}

# Clock trees
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Clock roots beside the clock pins
# The tree builder puts its root buffer where the top of the tree lies, and
# buffers the wire from the pin only where that is long: release 2.0's
# clk_core pin drove 80 um of wire to its root. Where a clock's root lies
# farther than clock_root_reach um of wire from its pin, a buffer of the root
# cell goes in beside the pin and drives the builder's root, so that the pin
# drives a few microns into one buffer. Each clock's pin is found from its
# source in the constraints.
if {$clock_root_reach > 0} {
    set root_master [$db findMaster $clock_root_cell]
    set core [$block getCoreArea]
    foreach port [clock_ports] {
        lassign [clock_root $block $port] root reach
        if {$reach <= $clock_root_reach} {
            puts [format "cts: %s root %s stays, %.1f um of wire from the pin" $port [$root getName] $reach]
            continue
        }
        set bterm [$block findBTerm $port]
        set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
        set net [odb::dbNet_create $block ${port}_root]
        if {$buffer eq "NULL" || $net eq "NULL"} {
            error "cts: ${port}_root_buffer or ${port}_root is taken"
        }
        $net setSigType CLOCK
        set rule [[[output_iterm $root] getNet] getNonDefaultRule]
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        set root_input [input_iterm $root]
        $root_input disconnect
        $root_input connect $net
        [input_iterm $buffer] connect [$bterm getNet]
        [output_iterm $buffer] connect $net
        # At the pin, drawn into the core; legalizing takes it to the nearest free sites
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [$root_master getWidth]
        set height [$root_master getHeight]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s root %s lay %.1f um of wire from the pin; %s put beside the pin to drive it" \
            $port [$root getName] $reach [$buffer getName]]
    }
}

# Buffers between a net and a clock port, or -1 where anything else lies between
proc clock_depth {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $depth
            }
        }
        set driver [driver $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return -1
        }
        set net [[input_iterm $driver] getNet]
    }
    return -1
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net
# one level above the nearest leaf buffer of the ungated clk_core tree. It is
# then clocked one stage before the registers around it. Its inputs need 50 ps
# of hold, while its read paths have over 300 ps of slack, so the early clock
# spares hold buffers on some 70 inputs of each SRAM.
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![is_buffer $driver]} {
        continue
    }
    if {[clock_depth $net clk_core] > 0} {
        lappend leaves [concat [centre [output_iterm $driver]] [list $driver]]
    }
}
puts "cts: [llength $leaves] ungated leaf buffers on clk_core"
set clock_master [$db findMaster $sram_clock_cell]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf x y buffer
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set feed [[input_iterm $best] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [driver $feed]
        if {$parent ne "" && [is_buffer $parent]} {
            set feed [[input_iterm $parent] getNet]
        }
    }
    if {$sram_clock_gates} {
        set gate [dict get $sram_gates [$sram getName]]
        $gate swapMaster [$db findMaster $sram_clock_gate_cell]
        [$gate findITerm CLK] connect $feed
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] \
            [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        puts [format "cts: %s gated beside leaf %s, %.1f um away" [$sram getName] [$best getName] \
            [expr {double($best_distance) / $dbu}]]
        continue
    }
    set name "[string map {\\ {} [ _ ] _ . _} [$sram getName]]_clock"
    set buffer [odb::dbInst_create $block $clock_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [input_iterm $buffer] connect $feed
    [output_iterm $buffer] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - [$clock_master getWidth]}] [expr {$pin_y - [$clock_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked beside leaf %s, %.1f um away" [$sram getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Each clock root where it was put, once legalized
check_clock_roots $block cts

# Scan chains by clock leaf
# The chains from placement cross leaves on most hops, and each such hop
# takes hold cells for the skew between the leaves. They are cut again here,
# before any repair, so that nearly every hop stays on one leaf.
if {$scan_order_by_leaf} {
    source flow/scan_order.tcl
    estimate_parasitics -placement
    scan_order::reorder $scan_chains $fabric_chain $scan_order_band
}

# Constraints again, with port delays from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/mpu_func.sdc
set_propagated_clock [all_clocks]

# Repair at both corners
# The scan enable tree gets its repeaters from the electrical repair and is
# then kept as it is. Setup repair would otherwise resize and remove its
# buffers for area, since the functional constraints hold it constant, and
# leave chains of leaf buffers behind.
estimate_parasitics -placement
repair_design
lassign [scan_enable_tree $block] scan_cells
lappend scan_cells [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
foreach inst $scan_cells {
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
}
puts "cts: scan_en tree of [llength $scan_cells] cells kept as built"
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
check_clock_roots $block cts

# Reports
estimate_parasitics -placement
report_corner_slacks cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
puts "cts: [llength [$block getInsts]] instances"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $results_dir/4_cts_hold.txt
write_failing_endpoints $results_dir/4_cts_failing.tsv
report_cts -out_file $results_dir/4_cts_tree.txt

write_db $results_dir/4_cts.odb
write_def $results_dir/4_cts.def
