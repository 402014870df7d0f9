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
