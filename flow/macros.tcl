# SRAM placement of mpu
# Each station tile is a 2 x 2 block of back-to-back fakeram7_128x64 pairs. The
# west column (R0 below MX) has its pins on its west edge and the east column
# (MY below R180) on its east edge, so every pin edge faces a logic channel
# where its link's unpacker sits. Stations 0 and 1 stand west of the notch's
# vertical edge, station 0 on top, with their LUT SRAMs further west. Stations
# 2 and 3 stand south of its horizontal edge with their LUT SRAMs below them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]

# SRAMs by link and by station
set link_rams {}
set lut_rams {}
foreach inst [$block getInsts] {
    set indexes [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]]
    switch -- [[$inst getMaster] getName] {
        fakeram7_128x64 { dict set link_rams [lindex $indexes 1] $inst }
        fakeram7_256x32 { dict set lut_rams [lindex $indexes 1] $inst }
    }
}
if {[dict size $link_rams] != 16 || [dict size $lut_rams] != 4} {
    error "macros: found [dict size $link_rams] link SRAMs and [dict size $lut_rams] LUT SRAMs"
}
set ram_master [$db findMaster fakeram7_128x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set lut_master [$db findMaster fakeram7_256x32]
set lut_width [expr {double([$lut_master getWidth]) / $dbu}]
set lut_height [expr {double([$lut_master getHeight]) / $dbu}]

# Places an SRAM with its lower left corner at x and at y or just beyond it
# (direction up or down), so that its pins lie on the tracks of their layer.
proc place_sram {inst x y orient direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set pin [$inst findITerm clk]
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set centre [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set offset [expr {($centre - $origin) % $step}]
    set shift [expr {$direction eq "up" ? ($step - $offset) % $step : -$offset}]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom + $shift}]
    return [expr {double($bottom + $shift) / $dbu}]
}

# One station's block of four: a top and a bottom row between top and bottom
# edges given in um, and the slot of each of its links (local index 0 to 3)
proc place_block {station left y direction slots} {
    global link_rams ram_width ram_height dbu
    set columns [dict create west [list $left R0 MX] east [list [expr {$left + $ram_width}] MY R180]]
    if {$direction eq "down"} {
        set rows {top bottom}
    } else {
        set rows {bottom top}
    }
    foreach row $rows {
        if {$direction eq "down"} {
            set y [expr {$y - $ram_height}]
        }
        set placed {}
        foreach {local slot} $slots {
            lassign $slot column slot_row
            if {$slot_row ne $row} {
                continue
            }
            lassign [dict get $columns $column] x bottom_orient top_orient
            set orient [expr {$row eq "bottom" ? $bottom_orient : $top_orient}]
            set inst [dict get $link_rams [expr {4 * $station + $local}]]
            lappend placed [place_sram $inst $x $y $orient $direction]
        }
        # Both SRAMs of a row share the lower of their snapped edges. The next
        # row stands at least 0.072 um off, the M4 spacing between the macros'
        # obstructions, which cover them whole.
        set y [expr {$direction eq "down" ? [tcl::mathfunc::min {*}$placed] - 0.072 : [tcl::mathfunc::max {*}$placed] + $ram_height + 0.072}]
    }
    return $y
}

# Stations 0 and 1, west of the notch
# Lanes run down the notch edge, so the top row takes the lower lanes and the
# east column, next to the pins, the lower lane of each row.
set upper_slots {0 {east top} 1 {west top} 2 {east bottom} 3 {west bottom}}
set block_right [expr {$notch_x - $link_strip - $sram_channel}]
set block_left [expr {$block_right - 2 * $ram_width}]
set lut_left [expr {$block_left - $sram_channel - $lut_gap - $lut_width}]
set y $core_top
foreach station {0 1} {
    set top $y
    set y [place_block $station $block_left $y down $upper_slots]
    set lut_bottom [expr {($top + $y - $lut_height) / 2}]
    place_sram [dict get $lut_rams $station] $lut_left $lut_bottom R0 down
}

# Stations 2 and 3, south of the notch, LUT SRAM first
# Lanes run along the notch edge away from the corner, so the west column takes
# the lower two lanes.
set lower_slots {0 {west top} 1 {west bottom} 2 {east top} 3 {east bottom}}
set block_left [expr {$core_right - $sram_channel - 2 * $ram_width}]
foreach station {3 2} {
    set lut_top [expr {[place_sram [dict get $lut_rams $station] $block_left $core_margin R0 up] + $lut_height}]
    set top [place_block $station $block_left [expr {$lut_top + 0.072}] up $lower_slots]
    if {$top > $notch_y} {
        error "macros: station $station reaches [format %.3f $top] um, above the notch at $notch_y um"
    }
    set block_left [expr {$block_left - 2 * $sram_channel - 2 * $ram_width}]
}

foreach inst [concat [dict values $link_rams] [dict values $lut_rams]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-48s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
