#!/usr/bin/env bash
# Unknown outputs after reset, in four states: tools/xsim.sh [rtl | NETLIST.v | LAYOUT.def]
# DESIGN_JSON names another design.json, such as that of an ECO's patched copy.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "RESET X FAIL: $*"
    exit 1
}

target="${1:-rtl}"
work=build/checks/xsim
mkdir -p "$work"
command -v poppy > /dev/null || fail "the simulator poppy is not on PATH"
design_json="${DESIGN_JSON:-design.json}"
[ -f "$design_json" ] || fail "$design_json is missing"

# Sources
list="$work/files.f"
: > "$list"
if [ "$target" = rtl ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" >> "$list" \
        || fail "cannot read the file list of $design_json"
    echo tb/icg_cell.sv >> "$list"
    label=RTL
else
    [ -s "$target" ] || fail "netlist $target is missing or empty"

    # A layout is read back as a netlist first
    if [[ $target == *.def ]]; then
        cat > "$work/write_netlist.tcl" <<EOF
source build/platform/asap7_7m/files.tcl
read_lef \$tech_lef
foreach vt {L SL} { read_lef \$cell_lef(\$vt) }
foreach macro {fakeram7_128x64 fakeram7_256x32} { read_lef \$macro_lef(\$macro) }
read_def $target
write_verilog $work/layout.v
EOF
        laypnr -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "cannot write a netlist from $target (log $work/write_netlist.log)"
        netlist=$work/layout.v
    else
        netlist=$target
    fi
    cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
    [ -d "$cells" ] || fail "cell models not found in $cells"

    # The kit models only the RVT cells, so each LVT and SLVT library is a
    # renamed copy of them made at run time.
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v \
            > "$work/cells_$vt.v" || fail "cannot write the $vt cell models"
        echo "$work/cells_$vt.v" >> "$list"
    done
    echo "$netlist" >> "$list"
    label="netlist $target"
fi
for model in models/fakeram7_128x64.sv models/fakeram7_256x32.sv tb/reset_x_tb.sv; do
    [ -f "$model" ] || fail "$model is missing"
    echo "$model" >> "$list"
done

# Simulation
log="$work/sim.log"
echo "reset X check on $label"
timeout 1200 poppy sim -f "$list" --top reset_x_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify \
    > "$log" 2>&1
status=$?
grep -E '^unknown after reset|RESET X' "$log"
if [ $status -ne 0 ]; then
    grep -q 'RESET X FAIL' "$log" || tail -20 "$log"
    fail "simulation of $label ended with status $status (log $log)"
fi
grep -q '^RESET X PASS' "$log" || fail "no verdict in $log"
echo "RESET X PASS: $label"
