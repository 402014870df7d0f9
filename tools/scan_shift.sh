#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist: tools/scan_shift.sh NETLIST.v | LAYOUT.def
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: tools/scan_shift.sh NETLIST.v | LAYOUT.def"
netlist="$1"
label="$1"
work=build/checks/scan_shift
mkdir -p "$work"
command -v poppy > /dev/null || fail "the simulator poppy is not on PATH"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"

# A layout is read back as a netlist first
if [[ $netlist == *.def ]]; then
    cat > "$work/write_netlist.tcl" <<EOF
source build/platform/asap7_7m/files.tcl
read_lef \$tech_lef
foreach vt {L SL} { read_lef \$cell_lef(\$vt) }
foreach macro {fakeram7_128x64 fakeram7_256x32} { read_lef \$macro_lef(\$macro) }
read_def $netlist
write_verilog $work/layout.v
EOF
    laypnr -threads 4 -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "cannot write a netlist from $netlist (log $work/write_netlist.log)"
    netlist=$work/layout.v
fi

# Scan flops, which the chains must hold between them. A spare counts once an
# ECO has taken it, that is once its clock has left the cluster's tie cell.
scan_flops=$(python3 - "$netlist" <<'EOF'
import re
import sys

count = 0
for name, body in re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", open(sys.argv[1]).read(), re.M | re.S):
    clock = re.search(r"\.CLK\(\s*([^)\s]+)\s*\)", body)
    if not clock:
        sys.exit(f"{name} has no clock")
    if name.startswith("spare_") and clock.group(1).endswith("_tie"):
        continue
    count += 1
print(count)
EOF
) || fail "cannot count the scan flops of $label"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $label"

# Sources
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
[ -d "$cells" ] || fail "cell models not found in $cells"
list="$work/files.f"
: > "$list"

# The kit models only the RVT cells, so each LVT and SLVT library is a
# renamed copy of them made at run time.
for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v \
        > "$work/cells_$vt.v" || fail "cannot write the $vt cell models"
    echo "$work/cells_$vt.v" >> "$list"
done
for file in "$netlist" models/fakeram7_128x64.sv models/fakeram7_256x32.sv tb/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
    echo "$file" >> "$list"
done

# Simulation
log="$work/sim.log"
echo "scan shift of $label ($scan_flops scan flops)"
timeout 1200 poppy sim -f "$list" --top scan_shift_tb --seed 1 --threads 4 --timescale 1ns/1ps -nospecify \
    +scan_flops="$scan_flops" > "$log" 2>&1
status=$?
grep -vE ': warning: |^\s*Time: ' "$log" | tail -40
if [ $status -ne 0 ]; then
    fail "simulation of $label ended with status $status (log $log)"
fi
grep -q '^SCAN SHIFT PASS' "$log" || fail "no verdict in $log"
echo "SCAN SHIFT PASS: $label"
