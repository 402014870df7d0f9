# The mpu abstract read back beside a stand-in link receiver in the notch

source flow/settings.tcl
source tools/check_hooks.tcl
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

# Test top: the die is the bounding box of the L
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip lef_check]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set notch_x [expr {$die_x - round($notch_width * $dbu)}]
set notch_y [expr {$die_y - round($notch_height * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $tracks_tcl

# Rows over the die, for the placement check only
foreach library [$db getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_count [expr {$die_x / [$row_site getWidth]}]
for {set row 0} {($row + 1) * [$row_site getHeight] <= $die_y} {incr row} {
    odb::dbRow_create $block row_$row $row_site 0 [expr {$row * [$row_site getHeight]}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$row_site getWidth]
}

# The block at the origin, the stand-in flush with the die's top right corner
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

# Route the link nets
set_routing_layers -signal $signal_layers
if {[catch {
    global_route -verbose
    detailed_route -output_drc $check_dir/route_drc.rpt
} message]} {
    lappend failures "the router stopped: $message"
} else {
    set violations [detailed_route_num_drvs]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    set wiring_faults [count_wiring_faults]
    puts "notch: $violations router violations, $unrouted of $nets nets without wire, $wiring_faults wiring faults"
    if {$violations > 0 || $unrouted > 0 || $wiring_faults > 0} {
        lappend failures "the link nets do not route cleanly"
    }
}

foreach failure $failures {
    puts "notch: $failure"
}
set verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}]
puts "$verdict abstract in the notch: [file tail $abstract] beside [file tail $receiver_lef]"
exit [expr {$verdict eq "FAIL"}]
