# Timing model of mpu at one corner, in a chip-level view of its ports

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set model $::env(VIEW_MODEL)
source $::env(PLATFORM_DIR)/files.tcl

# Arrival of the block's reference registers, from the flat session
set references {}
set stream [open $::env(REFERENCE_RESULTS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp "^views: $mode $corner reference (\\S+) \\S+ (\\S+) (\\S+)\$" $line -> clock early late]} {
        dict set references $clock [list $early $late]
    }
}
close $stream
foreach {prefix clock} {core clk_core fabric ahb_hclk} {
    if {![dict exists $references $clock]} {
        error "model: no reference arrival of $clock in $::env(REFERENCE_RESULTS)"
    }
    lassign [dict get $references $clock] ${prefix}_early ${prefix}_late
    puts "model: $mode $corner latency $clock [set ${prefix}_early] [set ${prefix}_late]"
}

# The port drivers' library and the model
foreach file $lib($corner,L) {
    if {[string match *INVBUF* $file]} {
        read_liberty $file
    }
}
read_liberty $model
read_verilog $::env(CHIP_WRAPPER)
link_design mpu_chip
# The chip's constraints, and those that a release adds
foreach sdc $::env(CHIP_SDC) {
    read_sdc $sdc
}

# Worst slack into the block's inputs and out of its outputs, per port clock
# The chip's launching and capturing clocks stand for the block clock of the
# same name.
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
        if {$clock in {"" NULL}} {
            continue
        }
        set name [regsub {_(launch|capture)$} [get_name $clock] ""]
        if {[dict exists $worst $name]} {
            continue
        }

        # Crossings into the other clock are left out, as in the flat session
        set far [get_property $path [expr {$side eq "startpoint" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$far ni {"" NULL} && [regsub {_(launch|capture)$} [get_name $far] ""] ne $name} {
            continue
        }
        dict set worst $name [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict for {clock found} $worst {
        lassign $found slack from to
        puts [format "model: %s %s %s %s %s %.3f %s %s" $mode $corner $check $direction $clock $slack $from $to]
    }
}

foreach direction {input output} {
    foreach check {setup hold} {
        report_port_paths $mode $corner $direction $check
    }
}
