# Test top of the mpu abstract with a stand-in link receiver in the notch

source flow/settings.tcl
set abstract $::env(ABSTRACT)
set receiver_lef $::env(RECEIVER)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set failures {}

read_lef $tech_lef
read_lef $cell_lef(L)
read_lef $abstract
read_lef $receiver_lef
set db [ord::get_db]
set mpu_master [$db findMaster $design]
set receiver_master [lindex [[lindex [$db getLibs] end] getMasters] 0]
if {$mpu_master eq "NULL" || $receiver_master eq "NULL"} {
    puts "FAIL abstract in the notch: no $design in $abstract, or no macro in $receiver_lef"
    exit 1
}

# Test top: the bounding box of the L with a margin on the left and bottom
# The margin is a whole number of every layer's track pitch and of the rows
# (8.64 um), so that the tracks of the top fall on the block's own.
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip lef_check]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set notch_x [expr {$die_x - round($notch_width * $dbu)}]
set notch_y [expr {$die_y - round($notch_height * $dbu)}]
set margin [expr {round(8.64 * $dbu)}]
$block setDieArea [odb::new_Rect -$margin -$margin $die_x $die_y]
source $tracks_tcl

# Rows over the die, for the placement check only
foreach library [$db getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_count [expr {($die_x + $margin) / [$row_site getWidth]}]
for {set row 0} {($row + 1) * [$row_site getHeight] <= $die_y + $margin} {incr row} {
    odb::dbRow_create $block row_$row $row_site -$margin [expr {$row * [$row_site getHeight] - $margin}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$row_site getWidth]
}

# The block at the origin, the stand-in flush with the top right corner
set mpu [odb::dbInst_create $block $mpu_master u_mpu]
$mpu setOrient R0
$mpu setOrigin 0 0
$mpu setPlacementStatus FIRM
set receiver [odb::dbInst_create $block $receiver_master u_receiver]
$receiver setOrient R0
$receiver setOrigin [expr {$die_x - [$receiver_master getWidth]}] [expr {$die_y - [$receiver_master getHeight]}]
$receiver setPlacementStatus FIRM

# One net from each stand-in pin to the block's port of the same name
set nets 0
foreach mterm [$receiver_master getMTerms] {
    set name [$mterm getName]
    if {[$mpu_master findMTerm $name] eq "NULL"} {
        lappend failures "the block has no port $name"
        continue
    }
    set net [odb::dbNet_create $block $name]
    [$receiver findITerm $name] connect $net
    [$mpu findITerm $name] connect $net
    incr nets
}
puts "notch: $nets nets from [$receiver_master getName] to $design"

# A port of the top facing each other signal pin of the block
# Each port is a pin length on the die's edge, on the block pin's layer and
# track, so every pin on the left and bottom edges is reached from outside.
set length [expr {round($pin_length * $dbu)}]
set ports {left 0 bottom 0}
foreach mterm [$mpu_master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [[$mpu findITerm $name] getNet] ne "NULL"} {
        continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
        lappend failures "port $name of the block is not one rectangle"
        continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    if {[$box xMin] == 0} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set half [expr {([$box yMax] - [$box yMin]) / 2}]
        set shape [list -$margin [expr {$centre - $half}] [expr {$length - $margin}] [expr {$centre + $half}]]
        dict incr ports left
    } elseif {[$box yMin] == 0} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set shape [list [expr {$centre - $half}] -$margin [expr {$centre + $half}] [expr {$length - $margin}]]
        dict incr ports bottom
    } else {
        lappend failures "port $name of the block is on neither the stand-in nor the left or bottom edge"
        continue
    }
    set net [odb::dbNet_create $block $name]
    [$mpu findITerm $name] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$shape
    $bpin setPlacementStatus FIRM
    incr nets
}
puts "notch: [dict get $ports left] ports facing the left edge, [dict get $ports bottom] facing the bottom edge, $nets nets in all"

# Bounds of the stand-in
set box [$receiver getBBox]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts [format "notch: stand-in at (%.3f %.3f) (%.3f %.3f), notch from (%.3f %.3f)" \
    {*}[lmap value $corners {expr {$value / double($dbu)}}] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_x || [$box yMax] > $die_y} {
    lappend failures "the stand-in lies partly outside the die"
}
if {[$box xMin] < $notch_x || [$box yMin] < $notch_y} {
    lappend failures "the stand-in reaches into the L"
}

# Link pins beside a stand-in that abuts the block
# The chip's router must reach each link pin from the notch on its own layer
# and track, so the pin has to end on the notch edge and face the stand-in's
# pin of the same name. A stand-in off the notch is routed only.
set abutting [expr {[$box xMin] == $notch_x && [$box yMin] == $notch_y}]
set short 0
set astray 0
foreach mterm [$receiver_master getMTerms] {
    set name [$mterm getName]
    set ours [$mpu_master findMTerm $name]
    if {!$abutting || $ours eq "NULL"} {
        continue
    }
    set theirs [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$theirs getTechLayer] getName]
    foreach pin [$ours getMPins] {
        foreach shape [$pin getGeometry] {
            if {$layer eq "M4"} {
                set gap [expr {$notch_x - [$shape xMax]}]
                set offset [expr {[$shape yMin] + [$shape yMax] - [$theirs yMin] - [$theirs yMax] - 2 * [$box yMin]}]
            } else {
                set gap [expr {$notch_y - [$shape yMax]}]
                set offset [expr {[$shape xMin] + [$shape xMax] - [$theirs xMin] - [$theirs xMax] - 2 * [$box xMin]}]
            }
            if {$gap != 0} {
                if {$short < 5} {
                    puts [format "notch: %s ends %.3f um short of the notch edge" $name [expr {$gap / double($dbu)}]]
                }
                incr short
            }
            if {[[$shape getTechLayer] getName] ne $layer || $offset != 0} {
                if {$astray < 5} {
                    puts [format "notch: %s does not face its stand-in pin (%s, %.3f um across)" $name \
                        [[$shape getTechLayer] getName] [expr {$offset / 2.0 / $dbu}]]
                }
                incr astray
            }
        }
    }
}
set links [llength [$receiver_master getMTerms]]
if {$abutting} {
    puts "notch: stand-in abuts both inner edges, $short of $links link pins short of the edge, $astray not facing their stand-in pin"
} else {
    puts [format "notch: stand-in stands %.3f um off the upright edge and %.3f um off the lower one" \
        [expr {([$box xMin] - $notch_x) / double($dbu)}] [expr {([$box yMin] - $notch_y) / double($dbu)}]]
}
if {$short > 0} {
    lappend failures "$short of $links link pins end short of the notch edge that the stand-in abuts"
}
if {$astray > 0} {
    lappend failures "$astray of $links link pins do not face their stand-in pin on its layer and track"
}

# Shapes of an instance by layer, in the top's coordinates
# Both instances are placed R0, so a shape moves by the instance origin alone.
proc shapes {inst} {
    lassign [$inst getOrigin] origin_x origin_y
    set master [$inst getMaster]
    set found {}
    set boxes {}
    foreach box [$master getObstructions] {
        lappend boxes obstruction $box
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes "pin [$mterm getName]" $box
            }
        }
    }
    foreach {kind box} $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        dict lappend found [$layer getName] [list $kind [expr {[$box xMin] + $origin_x}] \
            [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    }
    return $found
}

# Overlaps between the stand-in and the block, layer by layer
set mpu_shapes [shapes $mpu]
set receiver_shapes [shapes $receiver]
set areas {}
foreach layer [dict keys $mpu_shapes] {
    set area 0
    foreach shape [dict get $mpu_shapes $layer] {
        lassign $shape kind x0 y0 x1 y1
        if {$kind eq "obstruction"} {
            set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        }
    }
    if {$area > 0} {
        lappend areas [format "%s %.1f" $layer $area]
    }
}
puts "notch: obstructions read back in um2: [join $areas {, }]"
set overlaps 0
dict for {layer theirs} $receiver_shapes {
    if {![dict exists $mpu_shapes $layer]} {
        continue
    }
    foreach ours [dict get $mpu_shapes $layer] {
        lassign $ours our_kind a0 b0 a1 b1
        foreach shape $theirs {
            lassign $shape kind x0 y0 x1 y1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                if {$overlaps < 5} {
                    puts "notch: stand-in $kind on $layer overlaps the block's $our_kind"
                }
                incr overlaps
            }
        }
    }
}
puts "notch: $overlaps overlaps of stand-in shapes with the block's shapes"
if {$overlaps > 0} {
    lappend failures "$overlaps stand-in shapes overlap the block's obstructions or pins"
}

# Placement check, reported only
# It takes each block as its bounding box, not as the L, so it finds the
# stand-in overlapping the block whatever the abstract's obstructions are.
if {[catch {check_placement -verbose -report_file_name $check_dir/check_placement.rpt} message]} {
    puts "notch: placement check on bounding boxes, not counted: $message ([file tail $check_dir]/check_placement.rpt)"
} else {
    puts "notch: placement check on bounding boxes, not counted: no fault"
}

# The test top, unrouted, for each router
write_def $check_dir/notch_top.def

foreach failure $failures {
    puts "notch: $failure"
}
set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
puts "$verdict abstract in the notch: [file tail $abstract] beside [file tail $receiver_lef]"
exit [expr {$verdict eq "FAIL"}]
