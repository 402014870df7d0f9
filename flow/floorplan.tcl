# Floorplan of mpu: L outline, SRAM tiles, pins, taps, power grid, scan flops

source flow/settings.tcl
read_libraries
read_verilog $results_dir/1_synth.v
link_design $design
read_sdc constraints/mpu_func.sdc
source $rc_tcl
set_dont_use $dont_use

# Outline
# The die is the bounding box of the L. Its top right corner, the notch, holds
# the link receiver and is kept free of rows, cells and wires.
set outline [read_outline flow/floorplan.cfg]
dict with outline {}
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

# Rows near the notch
# Rows stop short of the notch by a keep-out, so that no rail of theirs runs
# along or into its obstructions.
set keepout [expr {round($notch_keepout * $dbu)}]
set row_end [expr {[lindex $notch_box 0] - $keepout}]
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $notch_box 1] - $keepout || [$box xMax] <= $row_end} {
        continue
    }
    set row_site [$row getSite]
    set sites [expr {($row_end - [$box xMin]) / [$row_site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL \
        $sites [$row_site getWidth]
    incr cut_rows
}
puts "floorplan: $cut_rows rows end short of the notch"

# Notch blockage and obstructions
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    odb::dbObstruction_create $block $layer {*}$notch_box
    lappend obstructed [$layer getName]
}
puts "floorplan: notch obstructed on [join $obstructed { }]"

source flow/macros.tcl
source flow/pins.tcl
if {$notch_pins} {
    source flow/notch_pins.tcl
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pdn.tcl

# Utilization of the L by the synthesized netlist
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match $tap_cell [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [expr {$core_right - $core_margin}]
set core_height [expr {$core_top - $core_margin}]
set l_area [expr {$core_width * $core_height - ($core_right - $notch_x) * ($core_top - $notch_y)}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, L %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

source flow/scan_swap.tcl

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
