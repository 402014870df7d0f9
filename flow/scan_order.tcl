# Scan chains ordered again once the clock tree is built, by clock leaf and then by place

namespace eval scan_order {
    variable ports
    variable band
    array set ports {}
}

proc scan_order::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Buffers, inverters and delay cells, with one input each
proc scan_order::repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc scan_order::repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order::scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Clock port behind a clock net, through clock gates and buffers
proc scan_order::clock_port {net} {
    variable ports
    if {[info exists ports($net)]} {
        return $ports($net)
    }
    set port ""
    set trace $net
    for {set depth 0} {$depth < 64 && $trace ne "NULL"} {incr depth} {
        foreach bterm [$trace getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        set cell [driver $trace]
        if {$port ne "" || $cell eq ""} {
            break
        }
        set next NULL
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set trace $next
    }
    set ports($net) $port
    return $port
}

# The scan flop or input port that drives a net through repeaters
proc scan_order::scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set cell [driver $net]
        if {$cell eq "" || [scan_flop $cell]} {
            return $cell
        }
        if {![repeater $cell]} {
            return ""
        }
        set net [[repeater_input $cell] getNet]
    }
    return ""
}

# Synchronizer first stages, named as in scan_stitch.tcl
proc scan_order::first_stage {inst} {
    return [regexp {\.(stage|stage1)(\\?\[\d+\\?\])?(\$\S*)?$} [$inst getName]]
}

# Chains as they are stitched now, traced from each scan_in port
proc scan_order::current_chains {block flops chains} {
    array set next {}
    foreach flop $flops {
        set source [scan_source [[$flop findITerm SI] getNet]]
        if {$source eq ""} {
            error "scan_order: scan input of [$flop getName] comes from neither a scan flop nor a port"
        }
        if {[info exists next($source)]} {
            error "scan_order: [$flop getName] and [$next($source) getName] share one scan source"
        }
        set next($source) $flop
    }
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order {}
        set key [$block findBTerm "scan_in\[$chain\]"]
        while {[info exists next($key)]} {
            set key $next($key)
            lappend order $key
            if {[llength $order] > [llength $flops]} {
                error "scan_order: chain $chain loops"
            }
        }
        lappend result $order
    }
    return $result
}

# Hops in one leaf, hops across leaves and hop wire in um
proc scan_order::hops {order leaf_of dbu} {
    upvar $leaf_of leaf
    set inside 0
    set across 0
    set wire 0
    set previous ""
    foreach inst $order {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            if {$leaf($inst) eq $leaf($previous)} {
                incr inside
            } else {
                incr across
            }
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        }
        set previous $inst
        set px $x
        set py $y
    }
    return [list $inside $across [expr {double($wire) / $dbu}]]
}

# Nearest-neighbour walk over {x y inst} from a start point
proc scan_order::walk {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order [lindex $flop 2]
        lassign $flop x y
    }
    return $order
}

# Leaves {x y flops} in columns of about equal flop count, each column up its
# left half and down its right half, so that every column starts and ends near
# the bottom edge
proc scan_order::leaf_walk {leaves columns} {
    set total 0
    foreach leaf $leaves {
        incr total [llength [lindex $leaf 2]]
    }
    set order {}
    set column {}
    set count 0
    set boundary 1
    foreach leaf [lsort -integer -index 0 $leaves] {
        set size [llength [lindex $leaf 2]]
        if {[llength $column] > 0 && $count + $size / 2 > $boundary * $total / $columns} {
            lappend order {*}[column_walk $column]
            set column {}
            set boundary [expr {($count + $size / 2) * $columns / $total + 1}]
        }
        lappend column $leaf
        incr count $size
    }
    lappend order {*}[column_walk $column]
    return $order
}

# Inside each band of the column, the leaves go from the latest clock to the
# earliest, so that a hop between leaves launches no earlier than it captures
# and needs no hold cell. The bands keep those hops short.
proc scan_order::column_walk {leaves} {
    variable band
    set by_x [lsort -integer -index 0 $leaves]
    set half [expr {[llength $by_x] / 2}]
    set up {}
    foreach leaf [lrange $by_x 0 [expr {$half - 1}]] {
        lappend up [list [expr {[lindex $leaf 1] / $band}] [lindex $leaf 3] $leaf]
    }
    set down {}
    foreach leaf [lrange $by_x $half end] {
        lappend down [list [expr {[lindex $leaf 1] / $band}] [lindex $leaf 3] $leaf]
    }
    set up [lsort -integer -index 0 [lsort -real -decreasing -index 1 $up]]
    set down [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $down]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Flops of a domain in leaf order, each leaf walked from where the last one ended
proc scan_order::domain_order {groups columns x y} {
    set leaves {}
    dict for {net flops} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            incr sum_x [lindex $flop 0]
            incr sum_y [lindex $flop 1]
        }
        set count [llength $flops]
        set arrival [get_property [sta::db_to_sta_pin [[lindex $flops 0 2] findITerm CLK]] arrival_min_rise]
        lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops $arrival]
    }
    set order {}
    foreach leaf [leaf_walk $leaves $columns] {
        set walked [walk [lindex $leaf 2] $x $y]
        lappend order {*}$walked
        lassign [[lindex $walked end] getLocation] x y
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, so the last flop that
# is not one is moved to the end
proc scan_order::chain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index == $last} {
        return $order
    }
    puts "scan_order: [[lindex $order $index] getName] moved to a chain end after [[lindex $order end] getName]"
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Removes a net that nothing reads and the repeaters that fed only it
proc scan_order::remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set cell ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set cell [$iterm getInst]
        }
        if {$cell ne "" && ![repeater $cell]} {
            return
        }
        set input NULL
        if {$cell ne ""} {
            set input [[repeater_input $cell] getNet]
            odb::dbInst_destroy $cell
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

proc scan_order::qn_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Net behind a port's own buffer, or the port's net where it has none
proc scan_order::port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [repeater [[lindex $loads 0] getInst]]} {
        return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
}

proc scan_order::report {label chain order leaf_of dbu} {
    upvar $leaf_of leaf
    lassign [hops $order leaf $dbu] inside across wire
    puts [format "scan_order: %s chain %2d: %5d flops, %5d hops in a leaf, %4d across leaves, %8.1f um" \
        $label $chain [llength $order] $inside $across $wire]
    return [list $inside $across $wire]
}

proc scan_order::reorder {chains fabric_chain band_height} {
    variable band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]

    # Scan flops by domain and leaf
    set flops {}
    set core [dict create]
    set fabric [dict create]
    foreach inst [$block getInsts] {
        if {![scan_flop $inst] || [string match spare* [$inst getName]]} {
            continue
        }
        lappend flops $inst
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan_order: [$inst getName] has no clock"
        }
        set leaf($inst) $net
        lassign [$inst getLocation] x y
        switch -- [clock_port $net] {
            clk_core { dict lappend core $net [list $x $y $inst] }
            ahb_hclk { dict lappend fabric $net [list $x $y $inst] }
            default { error "scan_order: [$inst getName] is clocked by '[clock_port $net]'" }
        }
    }
    puts "scan_order: [llength $flops] scan flops on [dict size $core] clk_core and [dict size $fabric] ahb_hclk leaves"

    # Chains before
    set before {0 0 0}
    set chain 0
    foreach order [current_chains $block $flops $chains] {
        set before [lmap sum $before add [report before $chain $order leaf $dbu] {expr {$sum + $add}}]
        incr chain
    }

    # New order, cut into core chains of equal length
    set core_chains [expr {$chains - 1}]
    set core_x [[[$block findBTerm {scan_in[0]}] getBBox] xMin]
    set core_order [domain_order $core $core_chains $core_x 0]
    set total [llength $core_order]
    set orders {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set next [expr {($chain + 1) * $total / $core_chains}]
        lappend orders [chain_end [lrange $core_order $first [expr {$next - 1}]]]
    }
    set fabric_x [[[$block findBTerm "scan_in\[$fabric_chain\]"] getBBox] xMin]
    set orders [linsert $orders $fabric_chain [chain_end [domain_order $fabric 1 $fabric_x 0]]]

    # Chain ends, found before anything moves
    set starts {}
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend starts [port_net $block "scan_in\[$chain\]"]
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set cell [driver $port_net]
        if {$cell ne "" && [repeater $cell]} {
            lappend ends [repeater_input $cell]
        } else {
            lappend ends ""
        }
    }

    # Stitch
    # Old scan inputs may hang on repeaters that placement repair put in,
    # some shared with functional loads. Only the scan pins move, and
    # repeaters left without loads go with their nets.
    set old_nets {}
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [lindex $starts $chain]
        foreach inst [lindex $orders $chain] {
            [$inst findITerm SI] connect $net
            set net [qn_net $block $inst]
        }
        set end [lindex $ends $chain]
        if {$end eq ""} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            lappend old_nets [[$port getNet] getName]
            $port disconnect
            $port connect $net
        } else {
            lappend old_nets [[$end getNet] getName]
            $end disconnect
            $end connect $net
        }
    }

    # Repeaters without loads
    # Nets are looked up by name, since one removal can take several of them.
    set cells [llength [$block getInsts]]
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unread $net
        }
    }
    set removed [expr {$cells - [llength [$block getInsts]]}]
    puts "scan_order: $removed repeaters left without loads are removed"

    # Chains after, traced again
    set after {0 0 0}
    set chain 0
    foreach order [current_chains $block $flops $chains] {
        if {$order ne [lindex $orders $chain]} {
            error "scan_order: chain $chain does not trace as it was stitched"
        }
        set after [lmap sum $after add [report after $chain $order leaf $dbu] {expr {$sum + $add}}]
        incr chain
    }
    foreach label {before after} {
        lassign [set $label] inside across wire
        puts [format "scan_order: %s: %d hops in a leaf, %d across leaves, %.1f um" $label $inside $across $wire]
    }
}
