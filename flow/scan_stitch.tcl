# Scan chains by location, after the first global placement
# Chains 0 to 14 take the clk_core flops in upright columns of equal count, and
# chain 15 takes the ahb_hclk flops. Each chain runs up the left half of its
# column and back down the right half, so that both its ends lie near the scan
# pins on the bottom edge. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Synchronizer first stages: the first register of sync_2ff and reset_sync
proc first_stage {inst} {
    return [regexp {\.(stage|stage1)(\\?\[\d+\\?\])?(\$\S*)?$} [$inst getName]]
}

# Up the left half of a column by y, down the right half
proc column_order {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $up $down]
}

proc output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set block [ord::get_db_block]

    # A chain must not end on a synchronizer's first stage
    set order [lmap flop $flops {lindex $flop 2}]
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index != $last} {
        set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
            [list [lindex $order $index]]]
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties the scan output low, through a tie cell and buffers that go
    # with the old net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    remove_unread $old
    return [llength $order]
}

# Removes a net that nothing reads, its driver, and so on backwards
proc remove_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# Scan flops by clock domain, with their places
set core {}
set fabric {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        clk_core { lappend core [list $x $y $inst] }
        ahb_hclk { lappend fabric [list $x $y $inst] }
        default { error "scan: [$inst getName] is clocked by '$source'" }
    }
}

# Chains
set core [lsort -integer -index 0 $core]
set core_chains [expr {$scan_chains - 1}]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core] / $core_chains}]
    set next [expr {($chain + 1) * [llength $core] / $core_chains}]
    lappend lengths [stitch $chain [column_order [lrange $core $first [expr {$next - 1}]]]]
}
lappend lengths [stitch $fabric_chain [column_order $fabric]]
puts "scan: chain lengths [join $lengths { }]"
