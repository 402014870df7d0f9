# Clock latency of the hand-off netlist, and the load on each clock pin, one
# corner (CORNER) and mode (MODE) a session

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
source $platform_dir/files.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set design mpu

# Libraries of the corner
# The SRAMs have a typical view only, which serves every corner.
foreach vt {L SL} {
    foreach file $lib($corner,$vt) {
        read_liberty $file
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# Hand-off views
read_verilog $results_dir/views/$design.v
link_design $design
read_spef $results_dir/views/$design.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# Latency of a clock pin, midway between the early and the late rising edge,
# or nothing where no rising edge arrives
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Pins that no rising edge reaches are counted apart. With scan_en tied high,
# the when condition on the CLK to GCLK arc of the kit's ICG model stops the
# rising edge at every clock gate, so in shift the registers behind the gates
# have no latency here.
proc summary {clock kind pins} {
    global corner mode
    set times {}
    set timed {}
    set unclocked 0
    foreach pin $pins {
        set time [latency $pin]
        if {$time eq ""} {
            incr unclocked
        } else {
            lappend times $time
            lappend timed $pin
        }
    }
    if {[llength $times] == 0} {
        error "clock_latency: $clock reaches none of [llength $pins] $kind"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set order [lsort -real -indices $times]
    set first [lindex $timed [lindex $order 0]]
    set last [lindex $timed [lindex $order end]]
    puts [format "latency\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" $mode $corner $clock $kind \
        [llength $times] $unclocked $mean [lindex $times [lindex $order 0]] [lindex $times [lindex $order end]] \
        [get_full_name $first] [get_full_name $last]]
}

# Sinks of each clock by kind
puts "latency\tmode\tcorner\tclock\tkind\tpins\tunclocked\tmean\tmin\tmax\tearliest\tlatest"
foreach clock {clk_core ahb_hclk} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram7_* $cell]} {
            lappend srams $pin
        } elseif {![string match ICG* $cell]} {
            lappend registers $pin
        }
    }
    summary $clock registers $registers
    if {$clock eq "clk_core"} {
        summary $clock srams $srams
    }
}

# Clock gates, all of them on clk_core
set gates {}
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
    lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
summary clk_core gates $gates

# Transition at the clock ports, which the constraints drive with a BUFx4
foreach port {clk_core ahb_hclk} {
    set pin [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    puts [format "port_slew\t%s\t%s\t%s\t%.1f" $mode $corner $port [get_property $pin slew_max_rise]]
}

# Load on each clock pin: the cell that the pin drives, and the capacitance of
# its pins and wire in fF (the larger of rise and fall where they differ)
proc net_capacitance {net kind} {
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    if {![regexp "$kind capacitance:\\s*(\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low range high]} {
        error "clock_latency: no $kind capacitance of $net in: $text"
    }
    return [expr {$range eq "" ? $low : $high}]
}
puts "port_load\tmode\tcorner\tport\tpins\tload_pin\tload_cell\ttotal_ff\twire_ff"
foreach port {clk_core ahb_hclk} {
    set pins [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $pins] != 1} {
        error "clock_latency: the $port pin drives [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    puts [format "port_load\t%s\t%s\t%s\t%d\t%s\t%s\t%.2f\t%.2f" $mode $corner $port [llength $pins] \
        [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
        [net_capacitance $port Total] [net_capacitance $port Wire]]
}
