# Spare cell clusters for metal-only ECOs

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set outline [read_outline flow/floorplan.cfg]
dict with outline {}

proc to_dbu {um} {
    global dbu
    return [expr {round($um * $dbu)}]
}

proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

# Places kept free
# Clusters stay out of the SRAMs and their halos and out of the logic channels
# in front of them, where the unpackers and their hold buffers need the room.
set keepout [to_dbu $notch_keepout]
set blocked [list [list [expr {[to_dbu [expr {$die_width - $notch_width}]] - $keepout}] \
    [expr {[to_dbu [expr {$die_height - $notch_height}]] - $keepout}] [to_dbu $die_width] [to_dbu $die_height]]]
set channel [to_dbu $sram_channel]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
            [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
    }
}

# Fixed cells by row, to step over
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc row_at {y left right} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $left && [$box xMax] >= $right} {
            return $row
        }
    }
    return NULL
}

# Cells of one cluster, tie cell first
set members [list [list tielo $spare_tie]]
foreach {type master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${type}_$index $master]
    }
}

# Grid
set pitch [to_dbu $spare_pitch]
set width [to_dbu $spare_width]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set clusters 0
set skipped 0
set totals {}
for {set row_index 0} {1} {incr row_index} {
    set y [expr {[$core yMin] + $pitch / 2 + $row_index * $pitch}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {$y + 3 * $row_height > [$core yMax]} {
        break
    }
    for {set column 0} {1} {incr column} {
        set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set left [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
        if {$left + $width > [$core xMax]} {
            break
        }
        set box [list $left $y [expr {$left + $width}] [expr {$y + 3 * $row_height}]]
        set free 1
        foreach area $blocked {
            if {[overlaps $box $area]} {
                set free 0
            }
        }
        if {!$free} {
            incr skipped
            continue
        }

        # Cells side by side, on as many rows as the width allows
        set prefix spare_r${row_index}_c${column}
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        set line 0
        set cursor $left
        foreach member $members {
            lassign $member suffix master_name
            set master [$db findMaster $master_name]
            set cell_width [$master getWidth]
            if {$cursor > $left && $cursor + $cell_width > $left + $width} {
                incr line
                set cursor $left
            }
            set bottom [expr {$y + $line * $row_height}]
            set row [row_at $bottom $left [expr {$left + $width}]]
            if {$row eq "NULL"} {
                error "spares: no row at [expr {double($bottom) / $dbu}] um for $prefix"
            }
            if {[dict exists $fixed $bottom]} {
                foreach span [lsort -integer -index 0 [dict get $fixed $bottom]] {
                    lassign $span fixed_left fixed_right
                    if {$cursor < $fixed_right && $fixed_left < $cursor + $cell_width} {
                        set cursor $fixed_right
                    }
                }
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {$suffix eq "tielo" && [$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                } elseif {$suffix ne "tielo" && [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            # The flops are left free to size, since the tree builder stops at a
            # flop that may not be touched. Nothing times them, with the clock tied.
            if {![string match sdfh* $suffix]} {
                $inst setDoNotTouch 1
            }
            set cursor [expr {$cursor + $cell_width}]
            dict incr totals $master_name
        }
        $tie_net setDoNotTouch 1
        puts [format "spares: %s at (%.2f, %.2f) um" $prefix [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]]
        incr clusters
    }
}
global_connect

puts "spares: $clusters clusters, $skipped grid points skipped"
dict for {master count} $totals {
    puts "spares: $count $master"
}
