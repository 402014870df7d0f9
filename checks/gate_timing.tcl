# Clock gate enables and the scan enable of mpu, timed at one corner in one mode
#
# Both modes of sign-off hold scan_en by case analysis, so neither times it.
# In the shift mode here it is a timed input at the tester's 100 MHz, which
# also times every clock gate's test pin and every scan flop's SE pin.

set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set views $::env(VIEWS_DIR)
source $::env(PLATFORM_DIR)/files.tcl

# Clock gates under a held scan enable
# The kit's gate passes no rising edge in OpenSTA when the condition of its
# falling arc (ENA | SE) holds, so a run-time copy of each SEQ library drops
# that condition, as checks/views_timing.tcl does.
proc read_seq_library {file work} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    if {![regsub -all $pattern $text {\1} text]} {
        error "gates: no clock gate arc with the condition ENA | SE in $file"
    }
    set copy [file join $work [file tail $file]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
}

set work [file join $::env(WORK_DIR) liberty_$corner]
file mkdir $work
foreach vt {L SL} {
    foreach file $lib($corner,$vt) {
        if {[string match *_SEQ_* [file tail $file]]} {
            read_seq_library $file $work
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
read_spef $::env(VIEWS_SPEF)
read_sdc $views/mpu_$mode.sdc
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]

    # The tester drives scan_en against each shift clock, so the fabric chain
    # takes it from ahb_hclk with the same budget rather than across the clocks.
    set scan_enable [get_ports scan_en]
    set_input_delay 0 -min -add_delay -clock [get_clocks ahb_hclk] $scan_enable
    set_input_delay 2000 -max -add_delay -clock [get_clocks ahb_hclk] $scan_enable
    set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks ahb_hclk]
    set_false_path -from [get_clocks ahb_hclk] -through $scan_enable -to [get_clocks clk_core]
}
foreach extra [split [expr {[info exists ::env(GATE_EXTRA_SDC)] ? $::env(GATE_EXTRA_SDC) : ""}]] {
    puts "gates: extra constraints $extra"
    read_sdc $extra
}

# Gates by kind
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set kinds {sram {} register {} stage {}}
foreach gate $gates {
    set name [get_full_name $gate]
    if {[string match *u_clock_gate.u_cell $name]} {
        dict lappend kinds sram $gate
    } elseif {[string match *clockgate* $name]} {
        dict lappend kinds register $gate
    } else {
        dict lappend kinds stage $gate
    }
}

# Worst slack into a set of pins
set failures 0
proc report_pins {label pins} {
    global mode corner failures
    if {[llength $pins] == 0} {
        puts "FAIL gates: $mode $corner $label has no pins"
        incr failures
        return
    }
    foreach {delay check} {max setup min hold} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts "FAIL gates: $mode $corner $label $check: no timed path"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        puts [format "gates: %s %s %s %s %d pins worst %.1f ps from %s to %s" $mode $corner $label $check \
            [llength $pins] $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            puts [format "FAIL gates: %s %s %s %s slack %.1f ps" $mode $corner $label $check $slack]
            incr failures
        }
    }
}

dict for {kind members} $kinds {
    report_pins "$kind ENA" [get_pins -of_objects $members -filter "lib_pin_name == ENA"]
    if {$mode eq "shift"} {
        report_pins "$kind SE" [get_pins -of_objects $members -filter "lib_pin_name == SE"]
    }
}
if {$mode eq "shift"} {
    set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    report_pins "scan flop SE" [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

if {$failures} {
    puts "FAIL gates: $mode $corner, $failures items"
    exit 1
} else {
    puts "PASS gates: $mode $corner"
}
