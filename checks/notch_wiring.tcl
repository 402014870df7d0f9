# One router's result on the notch test top: violations, unrouted nets, opens

source flow/settings.tcl
source tools/check_hooks.tcl
set check_dir $::env(CHECK_DIR)
set router $::env(NOTCH_ROUTER)
set work_dir $check_dir/$router

read_lef $tech_lef
read_lef $cell_lef(L)
read_lef $::env(ABSTRACT)
read_lef $::env(RECEIVER)
read_def $work_dir/routed.def
set block [ord::get_db_block]

# Markers of the router's own last pass
set stream [open $work_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

set nets 0
set unrouted 0
foreach net [$block getNets] {
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set wiring_faults [count_wiring_faults]
puts "wiring: $router left $violations router violations, $unrouted of $nets nets without wire, $wiring_faults wiring faults"
set verdict [expr {$violations == 0 && $unrouted == 0 && $wiring_faults == 0 && $nets > 0 ? "PASS" : "FAIL"}]
puts "$verdict notch routing by $router: [file tail $::env(ABSTRACT)] beside [file tail $::env(RECEIVER)]"
exit [expr {$verdict eq "FAIL"}]
