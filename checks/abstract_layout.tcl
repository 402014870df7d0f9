# The mpu abstract against the routed layout: every shape of the block under an obstruction

source flow/settings.tcl
set abstract $::env(ABSTRACT)
read_db $results_dir/6_final.odb
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set master [[lindex [$db getLibs] end] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL abstract against the layout: no macro $design in $abstract"
    exit 1
}
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set notch_x [expr {$die_x - round($notch_width * $dbu)}]
set notch_y [expr {$die_y - round($notch_height * $dbu)}]

# Only shapes this close to the outline are compared one by one. Deeper in,
# the obstruction must cover the whole L, which is checked per layer below.
set band [expr {round(1.0 * $dbu)}]

# Obstructions by layer and by 1 um row of y, with their design-rule widths
set bucket $dbu
set obstructions {}
set rule_width {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set row [expr {[$box yMin] / $bucket}]} {$row <= ([$box yMax] - 1) / $bucket} {incr row} {
        dict lappend obstructions $layer,$row $rect
    }
    if {[$box getDesignRuleWidth] > 0} {
        dict set rule_width $layer [$box getDesignRuleWidth]
    }
}

# Pin shapes of the abstract by layer
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend pins [[$box getTechLayer] getName] [list [$mterm getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# A rectangle less another, as up to four rectangles
proc subtract_box {piece cut} {
    lassign $piece x0 y0 x1 y1
    lassign $cut a0 b0 a1 b1
    if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        return [list $piece]
    }
    set pieces {}
    if {$b0 > $y0} {
        lappend pieces [list $x0 $y0 $x1 $b0]
    }
    if {$b1 < $y1} {
        lappend pieces [list $x0 $b1 $x1 $y1]
    }
    set low [expr {max($y0, $b0)}]
    set high [expr {min($y1, $b1)}]
    if {$a0 > $x0} {
        lappend pieces [list $x0 $low $a0 $high]
    }
    if {$a1 < $x1} {
        lappend pieces [list $a1 $low $x1 $high]
    }
    return $pieces
}

# Parts of a rectangle on a layer that no obstruction covers
proc uncovered {layer rect} {
    global obstructions bucket
    set pieces [list $rect]
    set seen {}
    lassign $rect x0 y0 x1 y1
    for {set row [expr {int(floor(double($y0) / $bucket))}]} {$row <= ($y1 - 1) / $bucket} {incr row} {
        if {![dict exists $obstructions $layer,$row]} {
            continue
        }
        foreach cut [dict get $obstructions $layer,$row] {
            if {[dict exists $seen $cut]} {
                continue
            }
            dict set seen $cut 1
            set next {}
            foreach piece $pieces {
                lappend next {*}[subtract_box $piece $cut]
            }
            set pieces $next
            if {[llength $pieces] == 0} {
                return {}
            }
        }
    }
    return $pieces
}

# Whether a rectangle lies deeper than a distance inside the L
proc deep {x0 y0 x1 y1 distance} {
    global die_x die_y notch_x notch_y
    set x0 [expr {$x0 - $distance}]
    set y0 [expr {$y0 - $distance}]
    set x1 [expr {$x1 + $distance}]
    set y1 [expr {$y1 + $distance}]
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_x || $y1 > $die_y} {
        return 0
    }
    return [expr {!($x1 > $notch_x && $y1 > $notch_y)}]
}

# The whole L less the band, on each routing layer
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set faults {}
foreach layer $routing_layers {
    set open 0
    foreach rect [list [list $band $band [expr {$die_x - $band}] [expr {$notch_y - $band}]] \
            [list $band $band [expr {$notch_x - $band}] [expr {$die_y - $band}]]] {
        incr open [llength [uncovered $layer $rect]]
    }
    if {$open > 0} {
        lappend faults "$layer is open deeper than [expr {$band / double($dbu)}] um inside the L"
    }
}

# Shapes of the block near the outline
# A shape may lie in the opening of a pin of its own net, since the wire that
# comes in there belongs to that net. An opening is taken as the nearest pin's.
# A shape wider than the design-rule width of its layer's obstruction must
# also stay clear of every opening by the extra spacing that its width asks for.
proc nearest_pin {layer rect} {
    global pins
    lassign $rect x0 y0 x1 y1
    set best ""
    set best_distance inf
    if {![dict exists $pins $layer]} {
        return ""
    }
    foreach pin [dict get $pins $layer] {
        lassign $pin name a0 b0 a1 b1
        set distance [expr {max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1, 0)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

set compared 0
set exposed 0
proc compare {owner layer_object x0 y0 x1 y1} {
    global rule_width compared exposed band dbu
    if {[$layer_object getType] ne "ROUTING"} {
        return
    }
    set layer [$layer_object getName]
    set grow 0
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {[dict exists $rule_width $layer] && $width > [dict get $rule_width $layer]} {
        set grow [expr {[$layer_object getSpacing $width 0] \
            - [$layer_object getSpacing [dict get $rule_width $layer] 0]}]
    }
    set rect [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    if {[deep {*}$rect $band]} {
        return
    }
    incr compared
    set pieces {}
    foreach piece [uncovered $layer $rect] {
        if {[nearest_pin $layer $piece] ne $owner} {
            lappend pieces $piece
        }
    }
    if {[llength $pieces] > 0} {
        if {$exposed < 10} {
            puts [format "layout: %s on %s at (%.3f %.3f) (%.3f %.3f) lies in an opening" \
                $owner $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
        }
        incr exposed
    }
}

proc compare_via {owner via origin_x origin_y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            compare $owner $layer [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]
        }
    }
}

# Nets and cells are skipped whole only when they lie twice the band deep, so
# that a wide shape grown by its spacing is still compared.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                compare_via $name $via {*}[$box getViaXY]
            } else {
                compare $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    if {[deep [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] [expr {2 * $band}]]} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            compare_via $name $via {*}[$shape getViaXY]
        } else {
            compare $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# Cells and SRAMs near the outline
foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[deep [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] [expr {2 * $band}]]} {
        continue
    }
    set transform [$inst getTransform]
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        compare [$inst getName] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

puts "layout: $compared shapes within [expr {$band / double($dbu)}] um of the outline compared, $exposed in openings of the abstract"
if {$exposed > 0} {
    lappend faults "$exposed shapes of the block lie outside the obstructions"
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "layout: $fault"
    }
    puts "FAIL abstract against the layout: [file tail $abstract]"
    exit 1
}
puts "PASS abstract against the layout: [file tail $abstract]"
