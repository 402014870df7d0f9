# gatesyn script for release 2.0 of mpu: gatesyn tools/synth_lp.tcl PLATFORM_DIR OUTPUT_DIR DESIGN_JSON
# Run from the repository root.

lassign $argv platform out design_json
source $platform/files.tcl
file mkdir $out

# Sources in the order of the design's file list
set stream [open $design_json]
set design [read $stream]
close $stream
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^"\s,]+\.s?v} $file_list]
regexp {"top"\s*:\s*"([^"]+)"} $design -> top

# Libraries at the slow corner
# LVT first, since the first file sets the units. SLVT goes beside it, and the
# SRAM views, which are in ns, come last.
read_liberty $lib(slow,L)
read_liberty $lib(slow,SL)
read_liberty [list $kit_dir/lib/NLDM/fakeram7_128x64.lib $kit_dir/lib/NLDM/fakeram7_256x32.lib]
read_lef $tech_lef
read_lef [list $cell_lef(L) $cell_lef(SL) $macro_lef(fakeram7_128x64) $macro_lef(fakeram7_256x32)]
flow_source $rc_tcl

# Clock gating
# Register groups of at least 8 bits whose load enable is true in at most half
# of the traffic cycles (doc/power.rst, "Power recovery"). Synthesis gates those
# without a synchronous clear. One gate serves up to 64 bits, so each group
# gets one gate and one leaf of the clock tree. The alignment buffers' hold
# registers stay ungated: on their gated branch their data inputs took about
# 240 hold cells. The unpackers' frame registers go by the names of the outputs
# that they drive (commit_slot, commit_segments).
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_bits 8
set clock_gate_max_bits 64
set clock_gated_registers {
    links[*].buffer/read_bits*
    links[*].unpacker/segment_high* links[*].unpacker/segment_middle*
    links[*].unpacker/commit_slot* links[*].unpacker/commit_segments*
    links[*].unpacker/count_bad* links[*].unpacker/window_bad*
    stations[*].converter/port_write* stations[*].converter/port_entry*
    timer/pending_*
}

# Cells kept out
# The platform bars the smallest drives to ease congestion. Scan flops and clock
# gates are put in by layout and the RTL alone. Every other flop must have a
# scan twin, so DFFHQx4, falling-edge flops and latches are barred. The one
# flop with an asynchronous set (DFFASRHQNx1) stays allowed for the
# core-in-reset flag, which is not on a chain.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
unset_dont_use $clock_gate_cell

set_thread_count 8

# Registers stay as written, so that equivalence and the RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay named in the flat netlist, for counts and placement by unit.
# Logic is shared across borders, but not between the copies of the link and
# station units: those sit at their own SRAMs, and logic shared among all
# sixteen links would pull them together across the die.
set_keep_hierarchy -all -across
set_keep_hierarchy {link_unpacker align_buffer station_converter}

# Bits of unpacked arrays are counted over the whole array, as the sign-off
# RTL reader counts them. Named by element, a one-bit array such as
# cancel.in_window[0] would pair by name with the opposite end of the same
# array there (in_window[119]).
read_rtl -top $top -arrays registers {*}$sources
read_sdc -read_dir /opt/signoff constraints/mpu_func.sdc

# Register clock gating
# Only the register groups that the power plan shows loading on few cycles get
# gates (doc/power.rst, "Power recovery"). Their test pins are tied low here
# and joined to scan_en by the layout's scan swap.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
    {*}$clock_gated_registers
synthesize -stages $out/1_synth_stages

report_results
write_netlist -flat -paths $out/1_synth.v
report_cell_usage -flat > $out/1_synth_cells.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
write_register_record -flat $out/1_synth_registers.tsv
