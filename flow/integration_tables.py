#!/usr/bin/env python3
"""Figures of the integration notes, from the hand-off views and a sign-off run."""

import argparse
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLIES = ("VDD", "VSS")


class ReadError(Exception):
    pass


def read_outline(path):
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(\w+)\s*=\s*([-+\d.eE]+)\s*(#.*)?$", line)
        if found:
            values[found[1]] = float(found[2])
    for key in ("die_width", "die_height", "notch_width", "notch_height"):
        if key not in values:
            raise ReadError(f"{path}: no {key}")
    return values


# Supply pins

def lef_supply_rects(path):
    """{net: [(layer, x0, y0, x1, y1)]} of the supply pins in an abstract."""
    rects = defaultdict(list)
    net = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in SUPPLIES else None
        elif net and words[:1] == ["END"] and words[1:2] == [net]:
            net = None
        elif net and words[:1] == ["LAYER"]:
            layer = words[1]
        elif net and words[:1] == ["RECT"]:
            if len(words) != 6 or layer is None:
                raise ReadError(f"{path}: unparsed supply shape: {line.strip()}")
            rects[net].append((layer, *map(float, words[1:5])))
    for supply in SUPPLIES:
        if not rects[supply]:
            raise ReadError(f"{path}: no shapes for {supply}")
    return rects


def supply_table(rects):
    print("supply\tnet\tlayer\tstraps\twidth_um\tpitch_um\tx_first\tx_last\ty_bottom\ty_top")
    for net in SUPPLIES:
        groups = defaultdict(list)
        for layer, x0, y0, x1, y1 in rects[net]:
            groups[(layer, round(x1 - x0, 3), y0, y1)].append((x0 + x1) / 2)
        for (layer, width, y0, y1), centres in sorted(groups.items(), key=lambda item: min(item[1])):
            centres.sort()
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = "/".join(f"{step:g}" for step in sorted(steps)) or "-"
            print(f"supply\t{net}\t{layer}\t{len(centres)}\t{width:g}\t{pitch}\t{centres[0]:.3f}\t{centres[-1]:.3f}\t{y0:g}\t{y1:g}")


# Signal pins

def def_pins(path):
    """[(name, direction, layer, x, y)] of the signal pins in a DEF, in um."""
    pins = []
    declared = None
    inside = False
    entry = []
    dbu = None

    def finish(text):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not head:
            raise ReadError(f"{path}: unparsed pin: {text[:80]}")
        name = head[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        if "+ SPECIAL" in text:
            return
        layer = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not direction or len(layer) != 1 or not place:
            raise ReadError(f"{path}: pin {name} has no single shape, direction and place")
        if place[3] != "N":
            raise ReadError(f"{path}: pin {name} is turned ({place[3]})")
        pin_layer, x0, y0, x1, y1 = layer[0]
        x = (int(place[1]) + (int(x0) + int(x1)) / 2) / dbu
        y = (int(place[2]) + (int(y0) + int(y1)) / 2) / dbu
        pins.append((name, direction[1], pin_layer, x, y))

    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                dbu = int(words[3])
            elif words[0] == "PINS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                if entry:
                    finish(" ".join(entry))
                inside = False
                break
            elif inside and words[0] == "-":
                if entry:
                    finish(" ".join(entry))
                entry = [line.strip()]
            elif inside:
                entry.append(line.strip())
    if declared is None or dbu is None:
        raise ReadError(f"{path}: no PINS section or units")
    if inside:
        raise ReadError(f"{path}: PINS section does not end")
    if len(pins) != declared - len(SUPPLIES):
        raise ReadError(f"{path}: PINS declares {declared} pins, {len(pins)} signal pins found")
    return pins


def edge_of(x, y, outline):
    notch_x = outline["die_width"] - outline["notch_width"]
    notch_y = outline["die_height"] - outline["notch_height"]
    if x < 1.0:
        return "left"
    if y < 1.0:
        return "bottom"
    if abs(x - notch_x) < 1.0 and y > notch_y - 1.0:
        return "notch_vertical"
    if abs(y - notch_y) < 1.0 and x > notch_x - 1.0:
        return "notch_horizontal"
    raise ReadError(f"pin at ({x:.3f}, {y:.3f}) lies on no edge that takes pins")


def split_bit(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found:
        return found[1], int(found[2])
    return name, None


def runs(ordered):
    """Pins in edge order, merged into runs of one bus whose bits count by one."""
    merged = []
    for name, layer, x, y in ordered:
        bus, bit = split_bit(name)
        if merged:
            last = merged[-1]
            step = None if bit is None or last["last_bit"] is None else bit - last["last_bit"]
            if bus == last["bus"] and layer == last["layer"] and step in (1, -1) and last["step"] in (None, step):
                last.update(last_bit=bit, step=step, end=(x, y), count=last["count"] + 1)
                continue
        merged.append(dict(bus=bus, first_bit=bit, last_bit=bit, step=None, layer=layer, start=(x, y), end=(x, y), count=1))
    return merged


def pin_table(pins, outline):
    edges = defaultdict(list)
    for name, direction, layer, x, y in pins:
        edges[edge_of(x, y, outline)].append((name, layer, x, y))
    order = {
        "notch_vertical": lambda pin: -pin[3],
        "notch_horizontal": lambda pin: pin[2],
        "left": lambda pin: -pin[3],
        "bottom": lambda pin: pin[2],
    }
    print("edge\tedge\tpins\tlayers\tfirst\tlast\tpitch_um")
    for edge, key in order.items():
        listed = sorted(edges[edge], key=key)
        if not listed:
            raise ReadError(f"no pins on the {edge} edge")
        along = [pin[3] if edge in ("left", "notch_vertical") else pin[2] for pin in listed]
        steps = sorted(abs(b - a) for a, b in zip(along, along[1:]))
        layers = ",".join(sorted({pin[1] for pin in listed}))
        first, last = listed[0], listed[-1]
        pitch = f"{steps[0]:.3f}..{steps[-1]:.3f}" if steps else "-"
        print(f"edge\t{edge}\t{len(listed)}\t{layers}\t{first[0]} ({first[2]:.3f}, {first[3]:.3f})"
              f"\t{last[0]} ({last[2]:.3f}, {last[3]:.3f})\t{pitch}")
    print("run\tedge\tpins\tlayer\tports\tfirst_um\tlast_um")
    for edge, key in order.items():
        for run in runs(sorted(edges[edge], key=key)):
            if run["first_bit"] is None:
                ports = run["bus"]
            elif run["count"] == 1:
                ports = f"{run['bus']}[{run['first_bit']}]"
            else:
                ports = f"{run['bus']}[{run['first_bit']}:{run['last_bit']}]"
            print(f"run\t{edge}\t{run['count']}\t{run['layer']}\t{ports}"
                  f"\t({run['start'][0]:.3f}, {run['start'][1]:.3f})\t({run['end'][0]:.3f}, {run['end'][1]:.3f})")


def notch_table(path, outline):
    """Wire points, vias and cell origins of the layout that lie in the notch."""
    dbu = None
    notch_x = notch_y = None
    section = None
    finished = set()
    counts = defaultdict(int)
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                dbu = int(words[3])
                notch_x = round((outline["die_width"] - outline["notch_width"]) * dbu)
                notch_y = round((outline["die_height"] - outline["notch_height"]) * dbu)
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                finished.add(section)
                section = None
            elif section == "COMPONENTS":
                found = place.search(line)
                if found:
                    counts["components"] += 1
                    if int(found[1]) >= notch_x and int(found[2]) >= notch_y:
                        counts["components_in_notch"] += 1
            elif section in ("SPECIALNETS", "NETS"):
                x = y = None
                for text_x, text_y in point.findall(line):
                    x = x if text_x == "*" else int(text_x)
                    y = y if text_y == "*" else int(text_y)
                    counts["points"] += 1
                    if x > notch_x and y > notch_y:
                        counts["points_in_notch"] += 1
    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in finished:
            raise ReadError(f"{path}: no complete {needed} section")
    print("notch\tcomponents\tin_notch\twire_points\tin_notch")
    print(f"notch\t{counts['components']}\t{counts['components_in_notch']}\t{counts['points']}\t{counts['points_in_notch']}")


# Scan chains

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")


def read_netlist(path):
    """{net: (cell, instance, pins)} of every net that a cell drives."""
    text = path.read_text()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        raise ReadError(f"{path}: no module")
    drivers = {}
    for statement in body[1].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            if words[:1] == ["assign"]:
                raise ReadError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ReadError(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell, name, connections = found[1], found[2].strip(), found[3]
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pins)
    return drivers


def clock_port(net, drivers):
    for _ in range(64):
        if net not in drivers:
            return net
        cell, name, pins = drivers[net]
        net = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
        if net is None:
            raise ReadError(f"clock path through {name} ({cell}) is not followed")
    raise ReadError("clock path longer than 64 cells")


def scan_table(drivers, chains):
    print("chain\tchain\tflops\tinversions\tcells_between\tclock\tfirst_flop\tlast_flop")
    total = 0
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        between = 0
        clocks = set()
        while net != f"scan_in[{chain}]":
            if net not in drivers:
                raise ReadError(f"chain {chain}: {net} has no driver and is not scan_in[{chain}]")
            cell, name, pins = drivers[net]
            if SCAN_FLOP.match(cell):
                flops.append(name)
                inversions += 1
                clocks.add(clock_port(pins["CLK"], drivers))
                net = pins["SI"]
            elif PASSING.match(cell) or INVERTING.match(cell):
                between += 1
                inversions += 1 if INVERTING.match(cell) else 0
                net = pins["A"]
            else:
                raise ReadError(f"chain {chain}: {name} ({cell}) on the scan path")
            if len(flops) > 20000:
                raise ReadError(f"chain {chain}: no end after 20000 flops")
        if len(clocks) != 1:
            raise ReadError(f"chain {chain}: flops on clocks {sorted(clocks)}")
        total += len(flops)
        print(f"chain\t{chain}\t{len(flops)}\t{inversions}\t{between}\t{clocks.pop()}\t{flops[-1]}\t{flops[0]}")
    print(f"chain\ttotal\t{total}")


# Power by unit

UNITS = [
    ("sram_128x64", re.compile(r"^links\[\d+\]\.buffer\.u_sram\.u_macro$")),
    ("sram_256x32", re.compile(r"^stations\[\d+\]\.converter\.lut_memory\.u_macro$")),
    ("link_unpackers", re.compile(r"^links\[\d+\]\.unpacker\.")),
    ("alignment_buffers", re.compile(r"^links\[\d+\]\.buffer\.")),
    ("timer", re.compile(r"^timer\.")),
    ("station_converters", re.compile(r"^stations\[\d+\]\.converter\.")),
    ("ghost_cancel", re.compile(r"^cancel\.")),
    ("rank_sorter", re.compile(r"^sorter\.")),
    ("registers_bridge_slave_resets", re.compile(r"^(registers|bridge|slave|core_reset_sync|core_reset_flag)\.")),
    ("clock_trees", re.compile(r"^clkbuf_|_u_macro_clock_buffer$|^(clk_core|ahb_hclk)_root_buffer$")),
    ("top_level_buffers", re.compile(r"^(rebuffer|hold|input|output|load_slew|remap|scan_en_tree_|scan_en_port_buffer|split|wire)\d*|^_\d+_$")),
    ("spare_cells", re.compile(r"^spare_r\d+_c\d+_")),
    ("physical_only", re.compile(r"^(FILLER_|TAP_|PHY_)")),
]


def power_table(path, macro_mw):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReadError(f"{path}: not an instance power table")
    power = defaultdict(float)
    count = defaultdict(int)
    added = defaultdict(float)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReadError(f"{path}: unparsed line: {line[:80]}")
        name, cell = fields[0], fields[1]
        unit = next((unit for unit, pattern in UNITS if pattern.search(name)), None)
        if unit is None:
            raise ReadError(f"{path}: {name} ({cell}) belongs to no unit")
        power[unit] += float(fields[5]) * 1e3
        count[unit] += 1
        if cell in macro_mw:
            added[unit] += macro_mw[cell]
    print("power\tunit\tinstances\tliberty_mw\tadded_estimate_mw\ttotal_mw")
    for unit, _ in UNITS:
        print(f"power\t{unit}\t{count[unit]}\t{power[unit]:.3f}\t{added[unit]:.3f}\t{power[unit] + added[unit]:.3f}")
    print(f"power\ttotal\t{sum(count.values())}\t{sum(power.values()):.3f}\t{sum(added.values()):.3f}"
          f"\t{sum(power.values()) + sum(added.values()):.3f}")


# Register clock arrival as sign-off timed it

def latency_table(timing_dir):
    print("latency\tmode\tcorner\tclock\tregisters\tmean_ps\tmin_ps\tmax_ps")
    reports = sorted(timing_dir.glob("*/*/sta.tsv"))
    if not reports:
        raise ReadError(f"{timing_dir}: no timing reports")
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        arrivals = defaultdict(list)
        for line in report.read_text().splitlines():
            if line.startswith("sink\t"):
                fields = line.split("\t")
                if len(fields) != 4:
                    raise ReadError(f"{report}: unparsed sink line: {line[:80]}")
                arrivals[fields[1]].append(float(fields[3]) * 1e3)
        if not arrivals:
            raise ReadError(f"{report}: no clock sinks")
        for clock, times in sorted(arrivals.items()):
            print(f"latency\t{mode}\t{corner}\t{clock}\t{len(times)}\t{statistics.fmean(times):.1f}"
                  f"\t{min(times):.1f}\t{max(times):.1f}")


# Port paths as sign-off timed them

INTERFACES = [
    ("links", re.compile(r"^link_")),
    ("primitives", re.compile(r"^prim_")),
    ("ahb", re.compile(r"^ahb_")),
    ("scan", re.compile(r"^scan_(in|out)\[")),
    ("test_controls", re.compile(r"^scan_(en|mode)$")),
    ("core_reset", re.compile(r"^rst_core_n$")),
]


def interface_table(timing_dir):
    print("port_slack\tmode\tcorner\tcheck\tinterface\tdirection\tendpoints\tworst_ps\tendpoint\tstartpoint")
    for report in sorted(timing_dir.glob("*/*/sta.tsv")):
        mode, corner = report.parent.parent.name, report.parent.name
        worst = {}
        for line in report.read_text().splitlines():
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                raise ReadError(f"{report}: unparsed slack line: {line[:80]}")
            _, side, check, at_port, slack, end, start = fields
            if at_port == "1":
                port, direction = end, "out"
            elif "/" not in start:
                port, direction = start, "in"
            else:
                continue
            name = next((name for name, pattern in INTERFACES if pattern.search(port)), None)
            if name is None:
                raise ReadError(f"{report}: port {port} belongs to no interface")
            key = (check, name, direction)
            count, best = worst.get(key, (0, None))
            value = float(slack) * 1e3
            if best is None or value < best[0]:
                best = (value, end, start)
            worst[key] = (count + 1, best)
        for (check, name, direction), (count, (value, end, start)) in sorted(worst.items()):
            print(f"port_slack\t{mode}\t{corner}\t{check}\t{name}\t{direction}\t{count}\t{value:.1f}\t{end}\t{start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, default=ROOT / "build/mpu/views")
    parser.add_argument("--def", dest="layout", type=Path, default=ROOT / "build/mpu/6_final.def")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff/mpu")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/floorplan.cfg")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/mpu.limits.toml")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    try:
        outline = read_outline(args.floorplan)
        supply_table(lef_supply_rects(args.views / "mpu.lef"))
        pin_table(def_pins(args.layout), outline)
        notch_table(args.layout, outline)
        scan_table(read_netlist(args.views / "mpu.v"), args.chains)
        macro_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
        power_table(args.signoff / "power/instances.tsv", macro_mw)
        latency_table(args.signoff / "timing")
        interface_table(args.signoff / "timing")
    except (ReadError, OSError, KeyError, ValueError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
