# Commands that only laypnr has, under the names that the check scripts call

# Opens, dead ends and loops of the routed wires, as a count
proc ::count_wiring_faults {} {
    return [check_wiring]
}
