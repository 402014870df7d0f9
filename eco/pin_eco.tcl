# Metal-only ECO on the released layout: link pins out to the notch edges

source flow/settings.tcl
read_libraries
read_db $::env(RELEASE_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set notch_x [expr {round(($die_width - $notch_width) * $dbu)}]
set notch_y [expr {round(($die_height - $notch_height) * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]

# Shapes before the change
proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes [$bterm getName] \
                    [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}
set shapes_before [pin_shapes $block]
set instances_before [llength [$block getInsts]]

# Link pins
# Each pin keeps its track and its inner end, where the router's wire meets it,
# and grows outward until it ends on the notch edge that it faces. The wire
# inside is not touched, so no net is rerouted.
set extended 0
foreach bterm [$block getBTerms] {
    if {![string match link_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} {
            error "pin_eco: [$bterm getName] has [llength $boxes] shapes, not one"
        }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        switch -- [$layer getName] {
            M4 {
                if {$y0 < $notch_y || $x1 > $notch_x} {
                    error "pin_eco: [$bterm getName] on M4 does not face the notch's upright edge"
                }
                set x1 $notch_x
            }
            M5 {
                if {$x0 < $notch_x || $y1 > $notch_y} {
                    error "pin_eco: [$bterm getName] on M5 does not face the notch's lower edge"
                }
                set y1 $notch_y
            }
            default {
                error "pin_eco: [$bterm getName] is on [$layer getName], not M4 or M5"
            }
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr extended
    }
}
puts "pin_eco: $extended link pins extended to the notch edges"

# Notch obstructions on the pins' layers
# They stood flush with the notch edges, which a pin end may not touch. They
# now begin one wide-metal spacing (0.072 um, from the technology LEF's spacing
# table) beyond the edge that the layer's pins end on. That leaves a strip too
# narrow for any wire, so the notch stays closed to the router.
set pullback [expr {round(0.072 * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box xMin] != $notch_x || [$box yMin] != $notch_y} {
        continue
    }
    switch -- [$layer getName] {
        M4 {
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $layer [expr {$notch_x + $pullback}] $notch_y $die_x $die_y
            puts "pin_eco: M4 notch obstruction starts [expr {$pullback / double($dbu)}] um east of the edge"
        }
        M5 {
            odb::dbObstruction_destroy $obstruction
            odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y + $pullback}] $die_x $die_y
            puts "pin_eco: M5 notch obstruction starts [expr {$pullback / double($dbu)}] um north of the edge"
        }
    }
}

# What changed
set shapes_after [pin_shapes $block]
set changed {}
dict for {name shapes} $shapes_after {
    if {$shapes ne [dict get $shapes_before $name]} {
        lappend changed $name
    }
}
set others [lsearch -all -inline -not -glob $changed link_*]
if {[llength $others] > 0} {
    error "pin_eco: pins other than the links changed: [lrange $others 0 4]"
}
set short {}
foreach name [dict keys $shapes_after link_*] {
    lassign [lindex [dict get $shapes_after $name] 0] layer x0 y0 x1 y1
    if {($layer eq "M4" && $x1 != $notch_x) || ($layer eq "M5" && $y1 != $notch_y)} {
        lappend short $name
    }
}
if {[llength $short] > 0} {
    error "pin_eco: link pins not on the notch edge: [lrange $short 0 4]"
}
if {[llength [$block getInsts]] != $instances_before} {
    error "pin_eco: the instance count changed"
}
puts "pin_eco: [llength $changed] pins changed, all of them link pins, each ending on the notch edge"

# Router rules along both notch edges, where every change lies
set margin [expr {round(2.0 * $dbu)}]
drt::check_drc -box [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x + $margin}] $die_y] -output_file $results_dir/6_final_drc_upright.rpt
drt::check_drc -box [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    $die_x [expr {$notch_y + $margin}]] -output_file $results_dir/6_final_drc_lower.rpt
set markers 0
foreach report {6_final_drc_upright.rpt 6_final_drc_lower.rpt} {
    set stream [open $results_dir/$report]
    incr markers [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
puts "pin_eco: $markers router rule violations along the notch edges"
if {$markers > 0} {
    error "pin_eco: $markers router rule violations along the notch edges"
}

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells $filler_cells $results_dir/6_final.v
