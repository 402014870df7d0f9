# Layout settings of mpu, by stage

# Platform and results
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
source $platform_dir/files.tcl
set design mpu

# Cells
# The same cells are barred as in synthesis, and the scan flops are freed
# again once the swap has put them in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# The outline itself (die, notch, core margin) is in floorplan.cfg.
set notch_keepout 0.54
set sram_channel 10.0
set link_strip 2.0
set lut_gap 4.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25

# Pins
set pin_layer_across M4
set pin_layer_along M5
set pin_length 0.192

# Scan
set scan_chains 16
set fabric_chain 15

# Placement
set place_density 0.62
set place_seed 1

# Libraries at the slow corner, for every stage
proc read_libraries {} {
    global lib cell_lef macro_lef tech_lef kit_dir
    read_lef $tech_lef
    foreach vt {L SL} {
        read_lef $cell_lef($vt)
    }
    foreach macro {fakeram7_128x64 fakeram7_256x32} {
        read_lef $macro_lef($macro)
    }
    foreach vt {L SL} {
        foreach file $lib(slow,$vt) {
            read_liberty $file
        }
    }
    foreach macro {fakeram7_128x64 fakeram7_256x32} {
        read_liberty $kit_dir/lib/NLDM/$macro.lib
    }
}

# floorplan.cfg as a dict of numbers
proc read_outline {path} {
    set stream [open $path]
    set outline {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(\w+)\s*=\s*([-0-9.]+)\s*$} $line -> key value]} {
            dict set outline $key $value
        }
    }
    close $stream
    return $outline
}
