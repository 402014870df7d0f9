# Power grid of mpu: M1/M2 rails, M6/M7 mesh, M5 over the SRAMs

# Mesh straps, per rail (see doc/power.rst for the sizing). Each pitch is a
# whole number of tracks of its layer, half pitches too, and with the core
# margin of flow/floorplan.cfg the offset puts the first strap on a track.
set strap_width 0.544
set m6_pitch 3.456
set m7_pitch 2.688
set strap_offset 1.368
set riser_width 0.12
set riser_pitch 5.376
set sram_strap_width 0.216
set sram_strap_pitch 2.4
set sram_strap_offset 1.2

# V6 cuts at the stock 34 nm spacing break the deck's 45 nm rule
set v6_cut_pitch {0.078 0.078}

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Notch
# The floorplan puts a hard placement blockage over the notch, at the die's top
# right corner, and routing obstructions on every layer. pdngen stops its straps
# at those obstructions. The blockage is only used to check that it did.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
    }
}
if {$notch eq ""} {
    error "pdn: no hard placement blockage at the die's top right corner, so the notch is unknown"
}

# Standard-cell grid
# pdngen builds no via stack from M2 to M7 through an M6 strap, and a rail
# under an M6 strap stays under it along its whole length. So the rails climb
# to thin vertical M5 risers, which join the M6 straps where they cross, and
# M6 joins M7.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $riser_width -spacing [expr {$riser_pitch / 2 - $riser_width}] \
    -pitch $riser_pitch -offset $strap_offset -starts_with POWER -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [expr {$m6_pitch / 2 - $strap_width}] \
    -pitch $m6_pitch -offset $strap_offset -starts_with POWER -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$m7_pitch / 2 - $strap_width}] \
    -pitch $m7_pitch -offset $strap_offset -starts_with POWER -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM grid
# Each SRAM has its supply pins as M4 stripes across its width. M5 straps over
# it join them to the M6 straps, and stay clear of the signal pins on its edges.
set srams {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend srams $inst
        lappend sram_masters [$master getName]
    }
}
set sram_masters [lsort -unique $sram_masters]
if {[llength $srams] > 0} {
    define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
        -starts_with POWER -grid_over_pg_pins
    set sram_strap_spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
    add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
        -pitch $sram_strap_pitch -offset $sram_strap_offset -starts_with POWER -snap_to_grid
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}

pdngen

# Nothing of the grid may enter the notch
set inside 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax]
                && [$box yMax] > [$notch yMin] && [$box yMin] < [$notch yMax]} {
                incr inside
            }
        }
    }
}
if {$inside > 0} {
    error "pdn: $inside grid shapes enter the notch"
}
puts "pdn: [llength $srams] SRAMs in the SRAM grid, nothing in the notch"
