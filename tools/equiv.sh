#!/usr/bin/env bash
# Equivalence of the last mpu netlist with the RTL: tools/equiv.sh [NETLIST.v | LAYOUT.def [STAGES]]
# DESIGN_JSON names another design.json, such as that of an ECO's patched copy.
# REGISTER_MAP names a file of registers that an ECO put on spare cells.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "EQUIV FAIL: $*"
    exit 1
}

for tool in gatesyn eqcheck python3 tclsh; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f build/platform/asap7_7m/files.tcl ] || fail "platform files missing (make platform)"

# Netlist: the argument, else the latest stage that the flow wrote
if [ $# -ge 1 ]; then
    netlist="$1"
else
    netlist=$(ls build/mpu/[0-9]_*.v build/mpu/[0-9]_*.def 2> /dev/null \
        | awk '{ stage = $0; sub(/.*\//, "", stage); sub(/_.*/, "", stage); print stage, ($0 ~ /\.v$/), $0 }' \
        | sort -k1,1n -k2,2n | tail -1 | cut -d' ' -f3)
fi
[ -n "$netlist" ] && [ -s "$netlist" ] || fail "netlist '${netlist}' is missing or empty"
stages="${2:-build/mpu/1_synth_stages}"
[ -f "$stages/hints.lec" ] || fail "synthesis stages missing in $stages"
echo "equivalence of $netlist with the RTL"
design_json="${DESIGN_JSON:-design.json}"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "cannot read the file list of $design_json"
newer=$(find $rtl_files -newer "$netlist" -type f | head -3 | tr '\n' ' ')
[ -z "$newer" ] || echo "note: the RTL is newer than the netlist ($newer)"

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with every input one level below.
# Each layout folder gets its own, so that two runs can go side by side.
work_dir=build/checks/equiv/$(basename "$(dirname "$netlist")")
work=$(mkdir -p "$work_dir" && realpath "$work_dir")
inputs=$work/in
rm -rf "$inputs"
mkdir -p "$inputs"

# Libraries, unpacked for the checker
libraries=$(tclsh <<EOF
source build/platform/asap7_7m/files.tcl
puts [join [concat \$lib(slow,L) \$lib(slow,SL) \$kit_dir/lib/NLDM/fakeram7_128x64.lib \$kit_dir/lib/NLDM/fakeram7_256x32.lib]]
EOF
) || fail "cannot read the platform's library list"
library_args=()
library_list=()
for library in $libraries; do
    copy="$inputs/$(basename "$library" .gz)"
    if [[ $library == *.gz ]]; then
        gzip -dc "$library" > "$copy" || fail "cannot unpack $library"
    else
        cp "$library" "$copy" || fail "cannot copy $library"
    fi
    library_args+=(--lib "$copy")
    library_list+=("'in/$(basename "$copy")'")
done

# Netlist without the scan outputs
if [[ $netlist == *.def ]]; then
    cat > "$inputs/write_netlist.tcl" <<EOF
source build/platform/asap7_7m/files.tcl
read_lef \$tech_lef
foreach vt {L SL} { read_lef \$cell_lef(\$vt) }
foreach macro {fakeram7_128x64 fakeram7_256x32} { read_lef \$macro_lef(\$macro) }
read_def $netlist
write_verilog $inputs/layout.v
EOF
    laypnr -threads 4 -exit "$inputs/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "cannot write a netlist from $netlist (log $work/write_netlist.log)"
    source_netlist=$inputs/layout.v
else
    source_netlist=$netlist
fi
python3 - "$source_netlist" "$inputs/net.v" <<'EOF' || fail "cannot take scan_out off the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[:header_end], count=1)
body = text[header_end:]
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;\n", "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=[^;]*;\n", "", body, flags=re.M)
body = re.sub(r"\.(\w+)\(\s*scan_out\[\d+\]\s*\)", r".\1()", body)
text = header + body
if re.search(r"\bscan_out\b", text):
    sys.exit("scan_out is still named in the netlist")
open(sys.argv[2], "w").write(text)
EOF

# Reference from the RTL, with the scan outputs removed. Its array bits are
# named over the whole array, as synthesis names them (tools/synth.tcl).
sources=$rtl_files
gatesyn ref --top mpu "${library_args[@]}" --remove-port scan_out --names flat --threads 4 \
    --findings "$inputs/findings.txt" -o "$inputs/ref.v" $sources > "$work/ref.log" 2>&1 \
    || fail "reference not written (log $work/ref.log)"

# An x, an undriven net or a case without default in the RTL leaves the
# netlist free there, so those need golden_x: dont_care.
if grep -qE '^z\b' "$inputs/findings.txt"; then
    fail "the RTL holds three-state logic: $(grep -E '^z\b' "$inputs/findings.txt" | head -3 | tr '\n' ' ')"
fi
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
    golden_x=dont_care
    echo "open values in the reference: $(grep -cE '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"), so golden_x is dont_care"
fi

# Stages of synthesis as hints, linked rather than copied
stages=$(realpath "$stages")
cp -rl "$stages" "$inputs/stages" 2> /dev/null || cp -r "$stages" "$inputs/stages" \
    || fail "cannot copy the synthesis stages"

# Registers on spare cells
# A metal-only ECO builds new registers from spare flops, which keep their own
# names. The checker then finds no partner for them by name, and its search
# found none by behaviour within the budget, so the stages' register records
# are pointed at the cells that the map names. Hints are not believed: a wrong
# line leaves the proof open and passes nothing.
if [ -n "${REGISTER_MAP:-}" ]; then
    python3 - "$REGISTER_MAP" "$inputs/net.v" "$inputs/stages" <<'EOF' || fail "cannot apply the register map $REGISTER_MAP"
import os
import re
import sys

map_file, netlist, stages = sys.argv[1:]
cells = {}
for line in open(map_file):
    if line.strip() and not line.startswith("#"):
        register, cell = line.split()
        cells[register] = cell
instances = {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(netlist).read(), flags=re.M)}
absent = [cell for cell in cells.values() if cell not in instances]
if absent:
    sys.exit(f"no cell {', '.join(absent)} in the netlist")

for name in ("ladder.txt", "named.tsv"):
    path = os.path.join(stages, name)
    if not os.path.exists(path):
        continue
    lines = open(path).read().splitlines(keepends=True)
    found = set()
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] in cells:
            if fields[2].replace("/", ".") in instances:
                sys.exit(f"{fields[0]} still has its own cell {fields[2]} in the netlist")
            fields[2] = cells[fields[0]]
            lines[index] = "\t".join(fields)
            found.add(fields[0])
    missing = sorted(set(cells) - found)
    if missing:
        sys.exit(f"{name} has no register {', '.join(missing)}")
    # The stages are hard links into the synthesis folder
    os.unlink(path)
    open(path, "w").write("".join(lines))

for register, cell in cells.items():
    print(f"register map: {register} on {cell}")
EOF
fi

# Job
# Several clocks need control_rule off, so glitches and crossings stay
# unchecked here and are left to the crossing check.
libraries_yaml=$(IFS=,; echo "${library_list[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mpu'
verilog_design2_top: 'mpu'
liberty_files: [$libraries_yaml]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'ahb_hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 4
EOF

# Proof
cd "$work"
timeout 1200 eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -15 run.log
case $status in
    0) echo "EQUIV PASS: $netlist equals the RTL" ;;
    1) fail "$netlist differs from the RTL (report $work/report.json)" ;;
    2) fail "no answer, which a real difference can also give (log $work/eqcheck.log)" ;;
    124) fail "time-out after 1200 s" ;;
    *) fail "eqcheck ended with status $status (log $work/run.log)" ;;
esac
