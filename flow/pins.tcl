# Pin plan of mpu
# Links enter on the notch's inner edges in lane order, primitives leave on the
# left edge, and AHB-Lite, scan, clock and reset sit on the bottom edge. Pins on
# upright edges are on the horizontal layer, the others on the vertical one,
# and every pin centre is on a track of its layer.

set block [ord::get_db_block]
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set half_length [expr {$pin_length / 2}]

# Pins on the notch edges stand back from its obstructions by three tracks
set notch_pin_x [expr {$notch_x - $half_length - 0.144}]
set notch_pin_y [expr {$notch_y - $half_length - 0.144}]

# Nearest track of a layer to a coordinate in um, along its pitch
proc on_track {layer_name along coordinate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$along eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {double($origin + $index * $step) / $dbu}]
}

# Ports spread evenly from one end of a stretch of edge to the other
proc spread {ports edge fixed from to} {
    global pin_layer_across pin_layer_along pin_length
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
    set index 0
    foreach port $ports {
        set position [expr {$from + $index * $step}]
        if {$edge eq "upright"} {
            set layer $pin_layer_across
            set location [list $fixed [on_track $layer y $position]]
            set size [list $pin_length [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]]
        } else {
            set layer $pin_layer_along
            set location [list [on_track $layer x $position] $fixed]
            set size [list [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}] $pin_length]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# One lane: its data word from the top bit down, then valid and start of frame
proc lane {lane} {
    set base [expr {16 * $lane}]
    return [concat [bus link_data [expr {$base + 15}] $base] \
        [list "link_valid\[$lane\]" "link_sof\[$lane\]"]]
}

# Links, lanes 0 to 7 down the notch's vertical edge from the top
set lane_span [expr {($die_height - $notch_y - 2.0) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set top [expr {$die_height - 1.0 - $lane * $lane_span - 0.3}]
    spread [lane $lane] upright $notch_pin_x $top [expr {$top - $lane_span + 0.6}]
}

# link_bc0 at the inner corner
spread link_bc0 upright $notch_pin_x [expr {$notch_y + 0.5}] [expr {$notch_y + 0.5}]

# Links, lanes 8 to 15 along the notch's horizontal edge away from the corner
set lane_span [expr {($die_width - $notch_x - 2.0) / 8}]
for {set lane 8} {$lane < 16} {incr lane} {
    set left [expr {$notch_x + 1.0 + ($lane - 8) * $lane_span + 0.3}]
    spread [lane $lane] along $notch_pin_y $left [expr {$left + $lane_span - 0.6}]
}

# Primitives on the left edge, slot 15 at the top
set primitives [concat [list prim_valid] [bus prim_crossing 11 0] [bus prim_data 767 0]]
spread $primitives upright $half_length [expr {$die_height - 2.0}] 2.0

# Bottom edge: core clock and reset at the centre
set centre [expr {$die_width / 2}]
spread [list clk_core] along $half_length $centre $centre
spread [list rst_core_n] along $half_length [expr {$centre + 2.0}] [expr {$centre + 2.0}]

# AHB-Lite left of the centre, the fabric clock nearest it
set ahb [concat [bus ahb_hrdata 31 0] [list ahb_hreadyout ahb_hresp] [bus ahb_hwdata 31 0] \
    [bus ahb_haddr 12 0] [bus ahb_htrans 1 0] [bus ahb_hsize 2 0] \
    [list ahb_hwrite ahb_hsel ahb_hready ahb_hresetn ahb_hclk]]
spread $ahb along $half_length [expr {$centre - 70.0}] [expr {$centre - 3.0}]

# Scan right of the centre, each chain's input beside its output
set scan [list scan_en scan_mode]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $scan along $half_length [expr {$centre + 5.0}] [expr {$centre + 45.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: ports without a place: [join [lrange $unplaced 0 9] {, }]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
