# Link pins out to the notch edges, as release 1.1 drew them
# Each pin keeps its track and inner end and grows outward to the notch edge
# that it faces. The notch obstructions on M4 and M5 then begin one wide-metal
# spacing (0.072 um) beyond that edge, since a pin end may not touch them.

set notch_left [expr {round(($die_width - $notch_width) * $dbu)}]
set notch_bottom [expr {round(($die_height - $notch_height) * $dbu)}]
set die_right [expr {round($die_width * $dbu)}]
set die_top [expr {round($die_height * $dbu)}]

set extended 0
foreach bterm [$block getBTerms] {
    if {![string match link_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} {
            error "floorplan: [$bterm getName] has [llength $boxes] shapes, not one"
        }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        switch -- [$layer getName] {
            M4 { set x1 $notch_left }
            M5 { set y1 $notch_bottom }
            default { error "floorplan: [$bterm getName] is on [$layer getName], not M4 or M5" }
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr extended
    }
}

set pullback [expr {round(0.072 * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box xMin] != $notch_left || [$box yMin] != $notch_bottom} {
        continue
    }
    switch -- [$layer getName] {
        M4 {
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $layer [expr {$notch_left + $pullback}] $notch_bottom $die_right $die_top
        }
        M5 {
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $layer $notch_left [expr {$notch_bottom + $pullback}] $die_right $die_top
        }
    }
}
puts "floorplan: $extended link pins extended to the notch edges, M4 and M5 obstructions pulled back"
