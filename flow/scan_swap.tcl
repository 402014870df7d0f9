# Scan flops: each DFFHQNxN becomes the SDFHxN of the same Vt and keeps its name
# The masters differ in pins, so each flop is rebuilt rather than swapped in
# place. SE goes to scan_en now and SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $new_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left] > 0} {
    error "scan: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
unset_dont_use {SDFH*}
puts "scan: $swapped flops now scan flops"

# Test pins of the clock gates that synthesis put in
# Synthesis ties them low. In shift mode every gate must pass the clock, so
# they go to scan_en like those of the gates in the RTL.
if {$clock_gate_test_pins} {
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        set old_net [$test_pin getNet]
        if {$old_net eq $scan_enable} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr joined
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: $joined clock gate test pins joined to scan_en"
}
