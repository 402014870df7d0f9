#!/usr/bin/env python3
"""Power plan tables of a signed-off layout, printed as reStructuredText."""

import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class PlanError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PlanError(f"{path} is missing or empty")
    return path


def open_text(path):
    path = need(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# Inputs

def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open_text(path) as stream:
        first = stream.readline().rstrip("\n")
        if first != header:
            raise PlanError(f"{path}: unexpected header {first!r}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PlanError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise PlanError(f"{path}:{number}: unreadable power figure") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise PlanError(f"{path}:{number}: the parts do not add up to total_w")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise PlanError(f"{path}: no instances")
    return instances


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    ended = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            # The table ends with the loop that applies it
            if line.startswith("foreach {objects setter}"):
                ended = True
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise PlanError(f"{path}:{number}: unparsed line")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not ended:
        raise PlanError(f"{path}: the table is cut short")
    return activity


def read_report(path):
    with open_text(path) as stream:
        figures = json.load(stream).get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise PlanError(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_macro_estimates(path):
    with open(need(path), "rb") as stream:
        limits = tomllib.load(stream)
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise PlanError(f"{path}: no [power] macro_mw")
    return estimates


def liberty_groups(path, cell_pattern):
    """Cell name -> text of its group, for the cells whose names match."""
    with open_text(path) as stream:
        text = stream.read()
    cells = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        if re.fullmatch(cell_pattern, match.group(1)):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[match.group(1)] = text[match.start():end]
    return cells


def read_sram_liberty(folder, name):
    groups = liberty_groups(Path(folder) / f"{name}.lib", name)
    if name not in groups:
        raise PlanError(f"{folder}/{name}.lib: no cell {name}")
    text = groups[name]
    clock = re.search(r"pin\(clk\)\s*\{.*?rise_power\([^)]*\)\s*\{.*?values\s*\(\"([\d.]+)"
                      r".*?fall_power\([^)]*\)\s*\{.*?values\s*\(\"([\d.]+)", text, re.S)
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.]+)", text)
    if not clock or not leakage:
        raise PlanError(f"{folder}/{name}.lib: clock energy or leakage not found")
    # Energy in pJ a transition, leakage in uW, as the library's units give them
    return {"rise_pj": float(clock.group(1)), "fall_pj": float(clock.group(2)),
            "leakage_w": float(leakage.group(1)) * 1e-6}


def read_cell_leakage(folder):
    """Mean leakage of every standard cell at the typical corner, by name."""
    leakage = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*_*VT_TT_nldm_*.lib*"))
    files = [path for path in files if "FAKE" not in path.name]
    if len(files) < 15:
        raise PlanError(f"{folder}: {len(files)} typical cell libraries, 15 expected")
    for path in files:
        for cell, text in liberty_groups(path, r".*_ASAP7_75t_(L|SL|R)").items():
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)", text)]
            if not values:
                raise PlanError(f"{path}: {cell} has no leakage")
            leakage[cell] = statistics.mean(values)
    return leakage


def read_registers(path):
    """Enable registers of the synthesis record that no clock gate serves yet."""
    registers = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PlanError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            source, fate, instance, _pin, _polarity, detail = fields
            if fate != "kept" or not instance.endswith("$_DFFE_PP_") or detail != "-":
                continue
            match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", source)
            copy = re.sub(r"/[^/]*$", "", match.group(1))
            group = re.sub(r"\[\d+\]", "[*]", match.group(1))
            registers.append((group, copy, int(match.group(2) or 0), instance))
    if not registers:
        raise PlanError(f"{path}: no enable registers")
    return registers


def read_duty(path):
    cycles = {}
    srams = {}
    groups = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "CYCLES" and len(fields) == 3:
                cycles[fields[1]] = int(fields[2])
            elif fields[0] == "SRAM" and len(fields) == 3:
                srams[fields[1]] = int(fields[2])
            elif fields[0] == "DUTY" and len(fields) == 6:
                groups.append((fields[1].split(), fields[2], int(fields[3]), int(fields[4]), fields[5]))
            elif fields[0] in ("CYCLES", "SRAM", "DUTY"):
                raise PlanError(f"{path}:{number}: unparsed line")
    if "BENCH PASS" not in Path(path).read_text():
        raise PlanError(f"{path}: the bench did not pass")
    if not cycles.get("clk_core") or not groups or len(srams) != 20:
        raise PlanError(f"{path}: cycle counts, groups or the 20 SRAMs are missing")
    return cycles, srams, groups


def read_netlist(path):
    """Instances with their cell and pin nets, and each net's driver and loads."""
    outputs = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
    text = open_text(path).read()
    body = text.split("\n);", 1)[-1] if "\n);" in text else text
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(?:,|$)", re.S)
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "module", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, nets in connection.findall(pins):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [net.strip().lstrip("\\").strip() for net in nets[1:-1].split(",")]
            else:
                nets = [nets.lstrip("\\").strip()]
            connections[pin] = nets
            for net in nets:
                if not net or net.startswith("1'b"):
                    continue
                if pin in outputs:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        cells[name] = (cell, connections)
    if len(cells) < 1000:
        raise PlanError(f"{path}: only {len(cells)} instances read")
    return cells, driver, loads


def read_hold(path):
    pins = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "slack_min_ps", "arrival_min_rise_ps", "arrival_min_fall_ps"]:
            raise PlanError(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise PlanError(f"{path}:{number}: {len(fields)} fields, 4 expected")
            try:
                values = [None if value == "-" else float(value) for value in fields[1:]]
            except ValueError:
                raise PlanError(f"{path}:{number}: unreadable figure") from None
            slack, rise, fall = values
            arrivals = [value for value in (rise, fall) if value is not None]
            pins[fields[0]] = (slack, min(arrivals) if arrivals else None)
    if not pins:
        raise PlanError(f"{path}: no pins")
    return pins


# Classification

def unit_of(name):
    if re.fullmatch(r"hold\d+", name):
        return "hold cells"
    if name.startswith("clkbuf_") or name.endswith(("_clock_buffer", "_root_buffer")):
        return "clock tree"
    if name.startswith("scan_en_"):
        return "scan_en tree"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if re.fullmatch(r"(rebuffer|load_slew|remap|split)\d+", name):
        return "repair buffers"
    if "." in name:
        parts = name.split(".")
        top = re.sub(r"\[\d+\]", "[*]", parts[0])
        if top in ("links[*]", "stations[*]"):
            if len(parts) > 3 and parts[2] == "candidate_list":
                return f"{top}.{parts[1]}.candidate_list"
            return f"{top}.{parts[1]}"
        return top
    return "other"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def is_flop(cell):
    return bool(re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell))


def is_fill(cell):
    return bool(re.match(r"(FILLER|TAPCELL|DECAP)", cell))


def is_hold(name):
    return bool(re.fullmatch(r"hold\d+", name))


def hold_backward(cells, driver, net):
    """The driver ahead of a net's chain of hold cells, and that chain."""
    chain = []
    source = driver.get(net)
    while source and is_hold(source[0]):
        chain.append(source[0])
        source = driver.get(cells[source[0]][1]["A"][0])
    return source, chain


def register_clock_net(cells, name):
    return cells[name][1].get("CLK", [None])[0]


def classify_holds(cells, driver, loads, srams):
    """Each hold cell (named holdN) by the class of path that its chain serves,
    and each chain's head with its source and end pins."""
    def forward(net, seen):
        ends = []
        for name, pin in loads.get(net, []):
            if is_hold(name):
                if name in seen:
                    continue
                seen.add(name)
                ends.extend(forward(cells[name][1]["Y"][0], seen))
            else:
                ends.append((name, pin))
        return ends

    def backward(net):
        return hold_backward(cells, driver, net)

    def clock_net(name):
        return register_clock_net(cells, name)

    hold_names = [name for name in cells if is_hold(name)]
    chains = {}
    classes_of = {}
    for name in hold_names:
        source, before = backward(cells[name][1]["A"][0])
        head = before[-1] if before else name
        ends = forward(cells[head][1]["Y"][0], {head})
        kinds = []
        for end, pin in ends:
            end_cell = cells[end][0]
            if is_flop(end_cell) and pin == "SI":
                if source and is_flop(cells[source[0]][0]) and source[1] in ("Q", "QN"):
                    same = clock_net(source[0]) == clock_net(end)
                    kinds.append("scan Q to SI, same leaf" if same else "scan Q to SI, across leaves")
                else:
                    kinds.append("scan SI, other driver")
            elif is_flop(end_cell) and pin == "D":
                kinds.append("functional D")
            elif end_cell in srams:
                kinds.append("SRAM inputs")
            else:
                kinds.append("other")
        order = ["scan Q to SI, same leaf", "scan Q to SI, across leaves", "scan SI, other driver",
                 "functional D", "SRAM inputs", "other"]
        kind = min(kinds, key=order.index) if kinds else "other"
        classes_of[name] = kind
        chains[head] = (source, ends)
    return hold_names, classes_of, chains


def hold_class_table(cells, hold_names, classes_of):
    counts = defaultdict(lambda: defaultdict(int))
    for name, kind in classes_of.items():
        counts[kind][cells[name][0]] += 1
    rows = []
    for kind in ["scan Q to SI, same leaf", "scan Q to SI, across leaves", "scan SI, other driver",
                 "functional D", "SRAM inputs", "other"]:
        number = sum(counts[kind].values())
        detail = ", ".join(f"{cell.split('_')[0]} {count}" for cell, count in sorted(counts[kind].items()))
        rows.append([kind, str(number), detail or "-"])
    rows.append(["all", str(len(hold_names)), ""])
    table(f"Hold cells by path class (instances named hold<N>)", ["Path class", "Hold cells", "Cells"], rows)


# Tables

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines) + "\n")


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def pct(fraction, digits=1):
    return f"{100 * fraction:.{digits}f}"


def print_classes(instances, activity, figures, estimates, srams):
    """Power by unit and class of one sign-off power run."""
    classes = ["SRAM clock", "SRAM access", "SRAM leakage", "SRAM estimate", "flops",
               "clock tree", "combinational", "cell leakage"]
    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(float)
    leakage_by_vt = defaultdict(float)
    sram_rows = []
    placed = 0
    for name, (cell, internal, switching, leakage) in instances.items():
        unit = unit_of(name)
        if not is_fill(cell) and cell not in srams:
            placed += 1
        if cell in srams:
            toggles = activity.get(f"{name}.clk")
            if toggles is None:
                raise PlanError(f"activity: no toggle rate for {name}.clk")
            library = srams[cell]
            clock = (library["rise_pj"] + library["fall_pj"]) / 2 * 1e-12 * toggles[0]
            if clock > internal * 1.001:
                raise PlanError(f"{name}: clock pin power above the instance's internal power")
            parts = {"SRAM clock": clock, "SRAM access": internal + switching - clock,
                     "SRAM leakage": leakage, "SRAM estimate": estimates[cell] * 1e-3}
            sram_rows.append((name, cell, parts))
        elif cell.startswith("ICG") or unit == "clock tree":
            parts = {"clock tree": internal + switching, "cell leakage": leakage}
        elif is_flop(cell):
            parts = {"flops": internal + switching, "cell leakage": leakage}
        else:
            parts = {"combinational": internal + switching, "cell leakage": leakage}
        if cell not in srams:
            vt = vt_of(cell)
            if vt is None and leakage > 0:
                raise PlanError(f"{name}: cell {cell} has no threshold voltage in its name")
            leakage_by_vt[vt] += leakage
        for part, value in parts.items():
            by_unit[unit][part] += value
            by_class[part] += value

    total = sum(by_class.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.05:
        raise PlanError(f"classes add up to {total * 1e3:.3f} mW, sign-off has {figures['power_mw']:.3f} mW")

    print("Power by unit and class\n")
    unit_order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in unit_order:
        rows.append([unit] + [mw(by_unit[unit][part]) for part in classes] + [mw(sum(by_unit[unit].values()))])
    rows.append(["all"] + [mw(by_class[part]) for part in classes] + [mw(total)])
    table("Workload power in mW by unit and class", ["Unit"] + classes + ["Total"], rows)
    print(f"Sign-off gives power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}, "
          f"clock_power_mw {figures['clock_power_mw']:.2f}, sequential_power_mw {figures['sequential_power_mw']:.2f}, "
          f"combinational_power_mw {figures['combinational_power_mw']:.2f}. The classes add up to {total * 1e3:.2f} mW.")
    print(f"Standard cells without fillers and taps: {placed}.\n")

    return by_class, by_unit, sram_rows, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a sign-off power run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--libraries", required=True, help="folder of the kit's NLDM libraries")
    parser.add_argument("--registers", help="register record of synthesis")
    parser.add_argument("--duty", help="enable counts of the whole workload run")
    parser.add_argument("--duty-traffic", help="enable counts of the traffic window")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--hold-fast", help="hold_paths.tcl table, fast corner")
    parser.add_argument("--hold-slow", help="hold_paths.tcl table, slow corner")
    parser.add_argument("--hold-margin-ps", type=float, default=10.0, help="hold-repair margin of the layout")
    parser.add_argument("--new-margin-ps", type=float, default=4.0, help="proposed hold-repair margin")
    parser.add_argument("--scan-chains", type=int, default=16, help="scan chains of the new order")
    parser.add_argument("--spare-cells", type=int, default=1000, help="spare cells to cost")
    parser.add_argument("--minimum-width", type=int, default=8, help="narrowest group worth a clock gate")
    parser.add_argument("--maximum-duty", type=float, default=0.5, help="highest duty in the traffic window worth a clock gate")
    parser.add_argument("--classes-only", action="store_true",
                        help="only the power by unit and class, of any sign-off power run, and with "
                        "--netlist the hold cells of that netlist by path class")
    arguments = parser.parse_args()
    if not arguments.classes_only:
        missing = [option for option in ("registers", "duty", "duty_traffic", "netlist", "hold_fast", "hold_slow")
                   if getattr(arguments, option) is None]
        if missing:
            parser.error("the plan needs " + ", ".join("--" + name.replace("_", "-") for name in missing))

    run = Path(arguments.signoff)
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    figures = read_report(run / "report.json")
    estimates = read_macro_estimates(arguments.limits)
    srams = {name: read_sram_liberty(arguments.libraries, name) for name in estimates}
    cell_leakage = read_cell_leakage(arguments.libraries)
    if arguments.classes_only:
        print_classes(instances, activity, figures, estimates, srams)
        if arguments.netlist:
            cells, driver, loads = read_netlist(arguments.netlist)
            hold_names, classes_of, _chains = classify_holds(cells, driver, loads, srams)
            hold_class_table(cells, hold_names, classes_of)
        return 0
    registers = read_registers(arguments.registers)
    cycles, sram_cycles, duty_groups = read_duty(arguments.duty)
    traffic_cycles, traffic_sram_cycles, traffic_groups = read_duty(arguments.duty_traffic)
    cells, driver, loads = read_netlist(arguments.netlist)
    hold_fast = read_hold(arguments.hold_fast)
    hold_slow = read_hold(arguments.hold_slow)

    by_class, by_unit, sram_rows, total = print_classes(instances, activity, figures, estimates, srams)
    leakage_by_vt = defaultdict(float)
    for name, (cell, internal, switching, leakage) in instances.items():
        if cell not in srams:
            leakage_by_vt[vt_of(cell)] += leakage
    placed = sum(1 for cell, *_ in instances.values() if not is_fill(cell) and cell not in srams)

    # SRAM enables and clock gating
    icg_power = [internal + switching + leakage for name, (cell, internal, switching, leakage) in instances.items()
                 if cell.startswith("ICG")]
    icg_mean = statistics.mean(icg_power) if icg_power else 0.0
    rows = []
    sram_saving = 0.0
    buffer_saving = 0.0
    for name, cell, parts in sorted(sram_rows, key=lambda row: (row[1], row[0])):
        ce = activity.get(f"{name}.ce_in")
        if ce is None:
            raise PlanError(f"activity: no ce_in of {name}")
        if name not in sram_cycles or name not in traffic_sram_cycles:
            raise PlanError(f"duty: no enable count of {name}")
        duty = sram_cycles[name] / cycles["clk_core"]
        traffic = traffic_sram_cycles[name] / traffic_cycles["clk_core"]
        buffer_name = name.replace("[", "_").replace("]", "_").replace(".", "_") + "_clock_buffer"
        buffer = instances.get(buffer_name)
        buffer_power = sum(buffer[1:]) if buffer else 0.0
        saving = parts["SRAM clock"] * (1 - duty) - icg_mean
        sram_saving += saving
        buffer_saving += (buffer_power - (buffer[3] if buffer else 0.0)) * (1 - duty)
        rows.append([name, pct(ce[1]), pct(duty), pct(traffic), mw(parts["SRAM clock"], 3),
                     mw(parts["SRAM access"], 3), mw(saving, 3), mw(buffer_power, 3)])
    table("SRAM enables and clock power at the workload",
          ["SRAM", "ce_in high (%)", "Cycles with ce_in (%)", "Same in traffic (%)", "Clock (mW)",
           "Access (mW)", "Gating saves (mW)", "Clock buffer (mW)"], rows)
    print(f"Gating every SRAM clock by its chip enable saves {mw(sram_saving)} mW, net of "
          f"{len(sram_rows)} clock gates at {icg_mean * 1e6:.2f} uW each, and up to {mw(buffer_saving)} mW more "
          f"if the gate sits ahead of each SRAM's clock buffer.\n")

    # Register groups
    flops_by_group = defaultdict(list)
    copies_by_group = defaultdict(set)
    for group, copy, bit, instance in registers:
        flops_by_group[group].append((bit, instance))
        copies_by_group[group].add(copy)
    clock_tree_power = by_unit["clock tree"]["clock tree"]
    sinks = sum(1 for cell, _internal, _switching, _leakage in instances.values()
                if is_flop(cell) or cell.startswith("ICG") or cell in srams)
    clock_share = clock_tree_power / sinks

    def select(key):
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", key)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            return [item for item in flops_by_group.get(match.group(1), []) if low <= item[0] <= high]
        return flops_by_group.get(key, [])

    def feedback_cells(flops):
        """The hold mux in front of D, and the inverter of the output that feeds only it."""
        found = set()
        for _bit, instance in flops:
            if instance not in cells:
                continue
            connections = cells[instance][1]
            own = set(connections.get("Q", []) + connections.get("QN", []))
            source = driver.get(connections.get("D", [""])[0])
            if not source:
                continue
            mux = source[0]
            for pin, nets in cells[mux][1].items():
                if pin == "Y":
                    continue
                for net in nets:
                    if net in own:
                        found.add(mux)
                        continue
                    inverter = driver.get(net)
                    if not inverter or not cells[inverter[0]][0].startswith(("INV", "BUF")):
                        continue
                    if cells[inverter[0]][1].get("A", [""])[0] in own:
                        found.add(mux)
                        if {name for name, _pin in loads.get(net, [])} == {mux}:
                            found.add(inverter[0])
        return found

    traffic_lookup = {(" ".join(keys), gate): count for keys, _clock, _enables, count, gate in traffic_groups}
    covered = set()
    rows = []
    proposal = []
    for keys, clock, enables, count, gate in duty_groups:
        flops = [item for key in keys for item in select(key)]
        if not flops:
            raise PlanError(f"duty: no enable register of the record matches {' '.join(keys)}")
        covered.update(re.sub(r"\[\d+:\d+\]$", "", key) for key in keys)
        base_keys = [re.sub(r"\[\d+:\d+\]$", "", key) for key in keys]
        copies = len(set().union(*(copies_by_group[key] for key in base_keys)))
        width = len(flops) / copies / enables
        duty = count / (enables * copies * cycles[clock])
        traffic_count = traffic_lookup[(" ".join(keys), gate)]
        traffic_duty = traffic_count / (enables * copies * traffic_cycles[clock])
        missing = [instance for _bit, instance in flops if instance not in instances]
        if missing:
            raise PlanError(f"instances.tsv: {len(missing)} registers of {keys[0]} missing, such as {missing[0]}")
        flop_power = sum(instances[instance][1] + instances[instance][2] for _bit, instance in flops)
        share = flop_power + clock_share * len(flops)
        gates = enables * copies
        saving = share * (1 - duty) - gates * icg_mean
        muxes = feedback_cells(flops) if gate == "each enable" else set()
        label = ", ".join(key.split("/")[-1] if index else key for index, key in enumerate(keys))
        if gate != "each enable":
            label += f" ({gate})"
        worth = width >= arguments.minimum_width and traffic_duty <= arguments.maximum_duty
        rows.append([label, clock, f"{width:g}", str(gates), str(len(flops)), pct(duty, 2), pct(traffic_duty, 2),
                     mw(share, 3), str(len(muxes)), mw(saving, 3), "yes" if worth else "no"])
        if worth:
            proposal.append((label, gates, len(flops), saving, len(muxes), share * (1 - traffic_duty) - gates * icg_mean))
    table("Enable registers outside the clock gates, by RTL register group",
          ["Registers", "Clock", "Bits an enable", "Enables", "Flops", "Duty, whole run (%)",
           "Duty in traffic (%)", "Flop and clock power (mW)", "Feedback cells", "Gating saves (mW)", "Gate"], rows)
    left = sorted(set(flops_by_group) - covered)
    if left:
        print("Enable registers not measured (control state of the bus bridge and the AHB slave):")
        for group in left:
            print(f"{group} ({len(flops_by_group[group])} flops)")
        print()
    register_saving = sum(item[3] for item in proposal)
    register_gates = sum(item[1] for item in proposal)
    register_cells = sum(item[4] for item in proposal)
    print(f"Gating the {len(proposal)} groups marked saves {mw(register_saving)} mW with {register_gates} clock gates, "
          f"and removes up to {register_cells} feedback cells. Clock tree power a sink: {clock_share * 1e6:.3f} uW "
          f"({sinks} sinks).\n")

    # Hold cells by path class
    hold_names, classes_of, chains = classify_holds(cells, driver, loads, srams)

    def backward(net):
        return hold_backward(cells, driver, net)

    def clock_net(name):
        return register_clock_net(cells, name)

    def intrinsic(table_pins, end, pin, head):
        slack, arrival = table_pins.get(f"{end}/{pin}", (None, None))
        if slack is None or arrival is None:
            return None
        if head is None:
            return slack
        start = table_pins.get(f"{head}/A", (None, None))[1]
        if start is None:
            return None
        return slack - (arrival - start)

    endpoint_head = {}
    for head, (_source, ends) in chains.items():
        for end, pin in ends:
            endpoint_head[(end, pin)] = head

    hold_class_table(cells, hold_names, classes_of)

    # Q to SI hops
    hops = {"same leaf": [], "across leaves": []}
    for name, (cell, connections) in cells.items():
        if not is_flop(cell) or "SI" not in connections:
            continue
        source, chain = backward(connections["SI"][0])
        if not source or not is_flop(cells[source[0]][0]) or source[1] not in ("Q", "QN"):
            continue
        head = chain[-1] if chain else None
        key = "same leaf" if clock_net(source[0]) == clock_net(name) else "across leaves"
        fast = intrinsic(hold_fast, name, "SI", head)
        slow = intrinsic(hold_slow, name, "SI", head)
        hops[key].append((name, len(chain), fast, slow))

    def spread(values):
        values = sorted(value for value in values if value is not None)
        if not values:
            return ["-"] * 4
        return [f"{values[0]:.1f}", f"{values[max(0, math.ceil(len(values) * 0.05) - 1)]:.1f}",
                f"{statistics.median(values):.1f}", str(len(values))]

    rows = []
    for key, items in hops.items():
        with_cells = sum(1 for item in items if item[1])
        cells_used = sum(item[1] for item in items)
        for corner, index in (("FF", 2), ("SS", 3)):
            values = [item[index] for item in items]
            below = sum(1 for value in values if value is not None and value < arguments.hold_margin_ps)
            rows.append([key, corner, str(len(items)), str(with_cells), str(cells_used)] + spread(values) + [str(below)])
    table("Intrinsic hold slack in ps of Q to SI hops, without their hold cells",
          ["Hop", "Corner", "Hops", "With hold cells", "Hold cells", "Worst", "5th percentile", "Median", "Timed",
           f"Below {arguments.hold_margin_ps:g} ps"], rows)

    # Functional endpoints
    functional = []
    for (end, pin), head in endpoint_head.items():
        if pin == "D" and is_flop(cells[end][0]):
            functional.append((end, intrinsic(hold_fast, end, pin, head), intrinsic(hold_slow, end, pin, head)))
    rows = []
    for corner, index in (("FF", 1), ("SS", 2)):
        values = [item[index] for item in functional]
        rows.append([corner, str(len(functional))] + spread(values))
    table("Intrinsic hold slack in ps of D inputs that have hold cells",
          ["Corner", "Endpoints", "Worst", "5th percentile", "Median", "Timed"], rows)

    # Hold cells at a new margin
    # A cell is kept where the intrinsic slack at the fast corner stays below the new
    # margin, in proportion to the share of the deficit, since each cell adds about
    # the same delay.
    def chain_length(head):
        length = 1
        node = head
        while True:
            following = [name for name, _pin in loads.get(cells[node][1]["Y"][0], []) if is_hold(name)]
            if not following:
                return length
            node = following[0]
            length += 1

    def kept_cells(margin):
        kept = defaultdict(float)
        for head, (_source, ends) in chains.items():
            length = chain_length(head)
            worst = None
            for end, pin in ends:
                value = intrinsic(hold_fast, end, pin, head)
                if value is not None:
                    worst = value if worst is None else min(worst, value)
            deficit = None if worst is None else arguments.hold_margin_ps - worst
            if deficit is None or deficit <= 0:
                kept[classes_of[head]] += length
            else:
                kept[classes_of[head]] += length * max(0.0, margin - worst) / deficit
        return kept

    margins = sorted({arguments.hold_margin_ps, 5.0, arguments.new_margin_ps, 2.0, 0.0}, reverse=True)
    kept_by_margin = {margin: kept_cells(margin) for margin in margins}
    kinds = ["scan Q to SI, same leaf", "scan Q to SI, across leaves", "scan SI, other driver",
             "functional D", "SRAM inputs", "other"]
    rows = []
    for kind in kinds:
        rows.append([kind] + [f"{kept_by_margin[margin].get(kind, 0.0):.0f}" for margin in margins])
    rows.append(["all"] + [f"{sum(kept_by_margin[margin].values()):.0f}" for margin in margins])
    table("Hold cells that the layout's chains would keep at a lower repair margin, fast corner",
          ["Path class"] + [f"{margin:g} ps" for margin in margins], rows)

    # Scan order by clock leaf
    # After the re-order a chain crosses leaves only where it runs out of one leaf's
    # flops, so the crossings are about the number of leaves plus one a chain.
    leaves = {clock_net(name) for name, (cell, _connections) in cells.items() if is_flop(cell)}
    chain_count = arguments.scan_chains
    across_now = len(hops["across leaves"])
    across_new = len(leaves) + chain_count
    margin = arguments.new_margin_ps
    across_kept = kept_by_margin[margin].get("scan Q to SI, across leaves", 0.0)
    same_kept = kept_by_margin[margin].get("scan Q to SI, same leaf", 0.0)
    scan_new = across_kept * across_new / across_now + same_kept
    fixed_new = sum(kept_by_margin[margin].get(kind, 0.0) for kind in kinds[2:])
    hold_new = scan_new + fixed_new
    print(f"The layout has {len(leaves)} clock leaves with flops and {across_now} Q to SI hops across leaves. "
          f"Ordered by leaf, about {across_new} hops cross, so at {margin:g} ps the scan chains keep about "
          f"{scan_new:.0f} hold cells and the other paths {fixed_new:.0f}, {hold_new:.0f} in all.\n")

    # Leakage
    rows = []
    swap = 0.0
    for name, (cell, _internal, _switching, leakage) in instances.items():
        vt = vt_of(cell)
        if vt in ("LVT", "SLVT") and not is_fill(cell):
            regular = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell)
            if cell in cell_leakage and regular in cell_leakage and cell_leakage[cell] > 0:
                swap += leakage * (1 - cell_leakage[regular] / cell_leakage[cell])
            else:
                raise PlanError(f"libraries: no leakage of {cell} or {regular}")
    sram_leakage = by_class["SRAM leakage"]
    for vt in ("SLVT", "LVT", "RVT"):
        rows.append([f"standard cells, {vt}", mw(leakage_by_vt.get(vt, 0.0), 3)])
    rows.append(["SRAMs", mw(sram_leakage, 3)])
    rows.append(["all", mw(sum(leakage_by_vt.values()) + sram_leakage, 3)])
    table("Leakage at the typical corner in mW", ["Cells", "Leakage (mW)"], rows)
    print(f"Every LVT and SLVT cell moved to RVT would save at most {mw(swap, 3)} mW.\n")

    # Release estimate
    hold_power = sum(by_unit["hold cells"].values())
    hold_saving = hold_power * (len(hold_names) - hold_new) / len(hold_names)
    cell_leakage_mean = sum(leakage_by_vt.values()) / placed
    spare_cost = arguments.spare_cells * cell_leakage_mean
    traffic_saving = 0.0
    for name, _cell, parts in sram_rows:
        traffic_saving += parts["SRAM clock"] * (1 - traffic_sram_cycles[name] / traffic_cycles["clk_core"]) - icg_mean
    register_traffic = sum(item[5] for item in proposal)
    print(f"With the enables of the traffic window all the time, SRAM clock gating would save "
          f"{mw(traffic_saving)} mW instead of {mw(sram_saving)} mW, and register clock gating "
          f"{mw(register_traffic)} mW instead of {mw(register_saving)} mW.\n")
    power = figures["power_mw"] * 1e-3
    rows = [
        ["Release 1.2, as signed off", f"{power * 1e3:.1f}", str(placed), str(len(hold_names))],
        ["SRAM clock gates", f"-{mw(sram_saving)}", f"+{len(sram_rows)}", ""],
        [f"Register clock gates ({len(proposal)} groups)", f"-{mw(register_saving)}",
         f"+{register_gates} -{register_cells}", ""],
        [f"Scan order by leaf, hold margin {arguments.new_margin_ps:g} ps", f"-{mw(hold_saving, 3)}",
         f"-{len(hold_names) - hold_new:.0f}", f"-{len(hold_names) - hold_new:.0f}"],
        [f"{arguments.spare_cells} spare cells", f"+{mw(spare_cost, 4)}", "not counted", ""],
        ["LVT and SLVT to RVT, at most", f"-{mw(swap, 3)}", "", ""],
    ]
    new_power = power - sram_saving - register_saving - hold_saving + spare_cost
    new_cells = placed + len(sram_rows) + register_gates - register_cells - (len(hold_names) - hold_new)
    rows.append(["Release 2.0 estimate, without the Vt swap", f"{new_power * 1e3:.1f}", f"{new_cells:.0f}", f"{hold_new:.0f}"])
    table("Release 2.0 estimate", ["Measure", "power_mw", "Placed cells", "Hold cells"], rows)


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"power_plan: {error}", file=sys.stderr)
        sys.exit(1)
