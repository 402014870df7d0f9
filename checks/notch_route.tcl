# The test top of the notch check routed, as the chip's router would see it

source flow/settings.tcl
set check_dir $::env(CHECK_DIR)
set router $::env(NOTCH_ROUTER)
set work_dir $check_dir/$router
file mkdir $work_dir

read_lef $tech_lef
read_lef $cell_lef(L)
read_lef $::env(ABSTRACT)
read_lef $::env(RECEIVER)
read_def $check_dir/notch_top.def
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set start [clock milliseconds]
if {[catch {
    global_route -verbose
    detailed_route -output_drc $work_dir/route_drc.rpt -droute_end_iter 10
} message]} {
    puts "route: the router stopped: $message"
    puts "FAIL notch routing by $router: [file tail $::env(ABSTRACT)] beside [file tail $::env(RECEIVER)]"
    exit 1
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set nets 0
set unrouted 0
foreach net [$block getNets] {
    incr nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts [format "route: %d nets, %d without wire, routed by %s in %.1f s" $nets $unrouted $router $seconds]
write_def $work_dir/routed.def
