# Hold slack and earliest arrival at the register, hold cell and SRAM inputs of a final layout, one corner (CORNER) and mode (MODE) a session

set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
source $platform_dir/files.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Libraries
# The SRAMs have a typical view only, which serves every corner.
foreach vt {L SL} {
    foreach file $lib($corner,$vt) {
        read_liberty $file
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# Layout and constraints
read_verilog $layout_dir/6_final.v
link_design mpu
read_spef $layout_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/mpu_$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Pins
# Every scan flop's D and SI, every input of a hold cell and every SRAM input.
# Hold cells are the buffers that hold repair names hold<N>.
set pins {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match SDF* $master]} {
        lappend pins [get_pins $name/D] [get_pins $name/SI]
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        lappend pins [get_pins $name/A]
    } elseif {[string match fakeram7_* $master]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "clk"} {
                lappend pins $pin
            }
        }
    }
}

# Table
# An unconstrained or unclocked pin is written as "-", never as a number.
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.2f $value]
}

set table [open $::env(OUTPUT) w]
puts $table "pin\tslack_min_ps\tarrival_min_rise_ps\tarrival_min_fall_ps"
foreach pin $pins {
    puts $table [join [list [get_full_name $pin] [figure $pin slack_min] [figure $pin arrival_min_rise] [figure $pin arrival_min_fall]] \t]
}
close $table
puts "hold_paths: [llength $pins] pins written to $::env(OUTPUT)"
