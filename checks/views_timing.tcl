# Hand-off netlist, SPEF and one mode's SDC of mpu, timed at one corner

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set spef $::env(VIEWS_SPEF)
source $::env(PLATFORM_DIR)/files.tcl

# Clock gates under a held scan enable
# With SE held at 1, the condition of the kit's clock gate on its falling arc
# (ENA | SE) is true, and OpenSTA then sets aside the gate's unconditional arc,
# the only one that passes the rising edge. The gated registers would go
# untimed in shift mode. A run-time copy of each SEQ library drops that one
# condition.
proc read_seq_library {file work} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    set count [regsub -all $pattern $text {\1} text]
    if {!$count} {
        error "views: no clock gate arc with the condition ENA | SE in $file"
    }
    set copy [file join $work [file tail $file]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
    return $count
}

# The corner's cells and the SRAMs' one view, as the flow reads them
set work [file join $::env(WORK_DIR) liberty_${mode}_$corner]
file mkdir $work
foreach vt {L SL} {
    foreach file $lib($corner,$vt) {
        if {[string match *_SEQ_* [file tail $file]]} {
            puts "views: $mode $corner clock_gate_arcs [read_seq_library $file $work] [file tail $file]"
        } else {
            read_liberty $file
        }
    }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

read_verilog $views/mpu.v
link_design mpu
read_spef $spef
read_sdc $views/mpu_$mode.sdc

# Every net with a load must carry parasitics
# A net left out of the SPEF is timed as a bare pin load and looks fast.
# Drivers with no load (unused adder and SRAM outputs) have no net in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+ (partially )?unannotated drivers} $annotation] != 2} {
    error "views: no count of unannotated drivers in the annotation report"
}
set missing 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr missing
    }
}
puts "views: $mode $corner loaded_nets_without_parasitics $missing"

puts [format "views: %s %s setup worst %.3f" $mode $corner [worst_slack -max]]
puts [format "views: %s %s hold worst %.3f" $mode $corner [worst_slack -min]]

# Reference registers of the port budgets, early and late
# The chip-level view of the timing models takes these arrivals.
set references {}
set stream [open $views/mpu_$mode.sdc]
foreach line [split [read $stream] "\n"] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "views: $clock has port budgets from two reference registers"
        }
        dict set references $clock $pin
    }
}
close $stream
if {![dict size $references]} {
    error "views: no reference register in $views/mpu_$mode.sdc"
}
dict for {clock pin} $references {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "views: no rising arrival of $clock at $pin"
        }
        lappend arrivals [format %.4f [sta::time_sta_ui [$path arrival]]]
    }
    puts "views: $mode $corner reference $clock $pin [join $arrivals]"
}

# Worst path from an input port and to an output port, per port clock
proc report_port_paths {mode corner direction check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [all_inputs] -path_delay $delay \
            -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
        set side startpoint
    } else {
        set paths [find_timing_paths -to [all_outputs] -path_delay $delay \
            -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
        set side endpoint
    }
    set worst {}
    foreach path $paths {
        set clock [get_property $path ${side}_clock]
        if {$clock in {"" NULL} || [dict exists $worst [get_name $clock]]} {
            continue
        }

        # A port path into the other clock is a crossing under set_max_delay
        # -ignore_clock_latency, which a model's arcs cannot carry, so only
        # paths within the port's own clock are compared
        set far [get_property $path [expr {$side eq "startpoint" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$far ni {"" NULL} && [get_name $far] ne [get_name $clock]} {
            puts [format "views: %s %s crossing %s %s %s" $mode $corner $direction \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            continue
        }
        dict set worst [get_name $clock] [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict for {clock found} $worst {
        lassign $found slack from to
        puts [format "views: %s %s %s %s %s %.3f %s %s" $mode $corner $check $direction $clock $slack $from $to]
    }
}

foreach direction {input output} {
    foreach check {setup hold} {
        report_port_paths $mode $corner $direction $check
    }
}
