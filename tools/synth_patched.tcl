# gatesyn script for a patched copy of mpu:
# gatesyn tools/synth_patched.tcl PLATFORM_DIR OUTPUT_DIR DESIGN_JSON
# Runs tools/synth.tcl unchanged but for the design.json that it reads, so that
# the ECO's reference netlist has release 1.0's settings.

lassign $argv platform out design_json
set stream [open tools/synth.tcl]
set script [read $stream]
close $stream

if {[regsub -all {\[open design\.json\]} $script "\[open $design_json\]" script] != 1} {
    error "synth_patched: tools/synth.tcl no longer opens design.json once"
}
set argv [list $platform $out]
eval $script
