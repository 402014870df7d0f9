#!/usr/bin/env python3
"""Holds a placed mpu layout and the flow's settings to the floorplan and scan plan."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
TOP_LAYER = 7
CORE_CHAINS = 15
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(CORE_CHAINS)}, CORE_CHAINS: "ahb_hclk"}
PIN_FACES = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SRAMS = ("fakeram7_128x64", "fakeram7_256x32")


def read_outline(path):
    outline = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s*=\s*([-0-9.]+)\s*$", line)
        if match:
            outline[match.group(1)] = float(match.group(2))
    return outline


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_platform(folder):
    files = {}
    for line in open(f"{folder}/files.tcl"):
        match = re.match(r"set\s+(\w+(?:\([\w,]+\))?)\s+(\S+)\s*$", line)
        if match:
            files[match.group(1)] = match.group(2)
    lefs = [files[f"cell_lef({vt})"] for vt in ("L", "SL")] + [files[f"macro_lef({name})"] for name in SRAMS]
    return files["tech_lef"], lefs


def lef_layers(path):
    return re.findall(r"^LAYER\s+(\S+)\s*$", open(path).read(), re.M)


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {"dbu": int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    layout["die"] = (min(x for x, _ in points), min(y for _, y in points),
                     max(x for x, _ in points), max(y for _, y in points))
    layout["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        layout["rows"].append(tuple(int(value) for value in match.groups()[1:]))
    layout["components"] = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            layout["components"][name.replace("\\", "")] = (master, int(x), int(y), DEF_ORIENT[orient])
        elif entry.strip():
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                layout["components"][name.group(1).replace("\\", "")] = (entry.split()[2], None, None, None)
    layout["pins"] = {}
    for entry in sections(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and not re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            layout["pins"][name.group(1).replace("\\", "")] = (int(place.group(2)), int(place.group(3))) if place else None
    layout["placement_blockages"] = []
    layout["layer_blockages"] = defaultdict(list)
    for entry in sections(text, "BLOCKAGES").split(";"):
        boxes = [tuple(map(int, box)) for box in
                 re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        if layer:
            layout["layer_blockages"][layer.group(1)].extend(boxes)
        elif re.search(r"-\s+PLACEMENT", entry) and "+ SOFT" not in entry and "PARTIAL" not in entry:
            layout["placement_blockages"].extend(boxes)
    layout["special_wires"] = []
    for match in re.finditer(r"(?:NEW|ROUTED|FIXED|SHIELD \S+)\s+(\S+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                             sections(text, "SPECIALNETS")):
        layout["special_wires"].append(match.groups())
    layout["nets"] = {}
    layout["wire_layers"] = set()
    for entry in sections(text, "NETS").split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layout["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return layout


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(boxes, box):
    return any(outer[0] <= box[0] and outer[1] <= box[1] and outer[2] >= box[2] and outer[3] >= box[3] for outer in boxes)


def placed_box(layout, sizes, name):
    master, x, y, orient = layout["components"][name]
    width, height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    dbu = layout["dbu"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {what}{': ' + detail if detail and not ok else ''}")
        self.failures += 0 if ok else 1


def check_utilization(report, layout, sizes, netlist, outline, settings):
    cells = re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram7_\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M)
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell in cells if not cell.startswith("fakeram"))
    macro_area = sum(sizes[cell][0] * sizes[cell][1] for cell in cells if cell.startswith("fakeram"))
    margin = outline["core_margin"]
    core_width = outline["die_width"] - 2 * margin
    core_height = outline["die_height"] - 2 * margin
    notch_area = (outline["notch_width"] - margin) * (outline["notch_height"] - margin)
    l_area = core_width * core_height - notch_area
    utilization = 100 * (cell_area + macro_area) / l_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization of the L {utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
                 f"L {l_area:.0f} um2) within {UTILIZATION_TOLERANCE} of {UTILIZATION}%",
                 f"the outline in floorplan.cfg needs {(cell_area + macro_area) / UTILIZATION * 100:.0f} um2")


def check_notch(report, layout, sizes, outline, tech_layers, clearance=None):
    dbu = layout["dbu"]
    notch = (round((outline["die_width"] - outline["notch_width"]) * dbu),
             round((outline["die_height"] - outline["notch_height"]) * dbu),
             round(outline["die_width"] * dbu), round(outline["die_height"] * dbu))
    report.check(layout["die"] == (0, 0, round(outline["die_width"] * dbu), round(outline["die_height"] * dbu)),
                 "die is the outline's bounding box", str(layout["die"]))
    report.check(covers(layout["placement_blockages"], notch), "hard placement blockage over the notch")
    routing = [layer for layer in tech_layers if re.fullmatch(r"M\d+|V\d+", layer)]
    # Since release 1.1 the link pins' layers are obstructed from a clearance
    # inside the two shared edges, so that a receiver's wire can reach the pins.
    clearance = clearance or {}

    def obstructed(layer):
        inset = round(clearance.get(layer, 0) * dbu)
        area = (notch[0] + inset, notch[1] + inset, notch[2], notch[3])
        return covers(layout["layer_blockages"].get(layer, []), area)

    missing = [layer for layer in routing if not obstructed(layer)]
    report.check(not missing, f"routing obstructions over the notch on {len(routing)} layers", " ".join(missing))
    rows = []
    for x, y, count, _, step, _ in layout["rows"]:
        if overlaps((x, y, x + count * step, y + 1), notch):
            rows.append((x, y))
    report.check(not rows, "no row enters the notch", f"{len(rows)} rows")
    inside = [name for name, (master, x, _, _) in layout["components"].items()
              if x is not None and overlaps(placed_box(layout, sizes, name), notch)]
    report.check(not inside, "no cell or macro in the notch", " ".join(inside[:5]))
    grid = [wire for wire in layout["special_wires"]
            if "*" not in wire[4:] and overlaps(tuple(sorted((int(wire[2]), int(wire[4])))[0:1]
                                                + sorted((int(wire[3]), int(wire[5])))[0:1]
                                                + sorted((int(wire[2]), int(wire[4])))[1:]
                                                + sorted((int(wire[3]), int(wire[5])))[1:]), notch)]
    report.check(not grid, "no power grid wire in the notch", f"{len(grid)} wires")
    return notch


def check_pins(report, layout, outline):
    dbu = layout["dbu"]
    pins = layout["pins"]
    width, height = round(outline["die_width"] * dbu), round(outline["die_height"] * dbu)
    notch_x = round((outline["die_width"] - outline["notch_width"]) * dbu)
    notch_y = round((outline["die_height"] - outline["notch_height"]) * dbu)
    near = round(1.0 * dbu)
    unplaced = [name for name, place in pins.items() if place is None]
    report.check(not unplaced, "every port placed", " ".join(unplaced[:5]))
    if unplaced:
        return

    def lane(name):
        match = re.match(r"link_data\[(\d+)\]", name)
        if match:
            return int(match.group(1)) // 16
        match = re.match(r"link_(?:valid|sof)\[(\d+)\]", name)
        return int(match.group(1)) if match else None

    wrong = []
    order = defaultdict(list)
    for name, (x, y) in pins.items():
        if lane(name) is not None:
            upright = lane(name) < 8
            on_edge = (abs(x - notch_x) <= near and notch_y <= y <= height) if upright else \
                (abs(y - notch_y) <= near and notch_x <= x <= width)
            if not on_edge:
                wrong.append(name)
            order[lane(name)].append(-y if upright else x)
        elif name == "link_bc0":
            if abs(x - notch_x) > 2 * near or abs(y - notch_y) > 2 * near:
                wrong.append(name)
        elif name.startswith("prim_"):
            if x > near:
                wrong.append(name)
        elif name.startswith(("ahb_", "scan_")) or name in ("clk_core", "rst_core_n"):
            if y > near:
                wrong.append(name)
        else:
            wrong.append(name)
    report.check(not wrong, "pins on their sides (links on the notch edges, prim_* left, the rest bottom)",
                 " ".join(sorted(wrong)[:8]))
    spans = [(min(order[k]), max(order[k])) for k in range(16)]
    in_order = all(spans[k][1] < spans[k + 1][0] for k in range(7)) and \
        all(spans[k][1] < spans[k + 1][0] for k in range(8, 15))
    report.check(in_order, "lanes 0 to 7 down the vertical notch edge and 8 to 15 away from the corner")
    report.check(abs(pins["clk_core"][0] - width // 2) <= 2 * near, "clk_core at the bottom centre",
                 f"x = {pins['clk_core'][0] / dbu:.2f} um")


def check_macros(report, layout, sizes, settings, notch):
    dbu = layout["dbu"]
    channel = round(float(settings["sram_channel"]) * dbu)
    macros = {name: placed_box(layout, sizes, name) for name, (master, x, _, _) in layout["components"].items()
              if master in SRAMS and x is not None}
    report.check(len(macros) == 20, f"{len(macros)} SRAMs placed, 20 expected")
    facing, orient_wrong, off_grid, overlapping = [], [], [], []
    for name, box in macros.items():
        master, x, y, orient = layout["components"][name]
        if orient not in PIN_FACES:
            orient_wrong.append(f"{name} {orient}")
            continue
        if PIN_FACES[orient] == "west":
            front = (box[0] - channel, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + channel, box[3])
        facing += [f"{name} faces {other}" for other, other_box in macros.items()
                   if other != name and overlaps(front, other_box)]
        if x % 1 or y % 1:
            off_grid.append(name)
        overlapping += [f"{name} and {other}" for other, other_box in macros.items()
                        if other < name and overlaps(box, other_box)]
    report.check(not orient_wrong, "SRAM pin edges face east or west (R0, MX, MY, R180)", " ".join(orient_wrong[:4]))
    report.check(not facing, f"no SRAM pin edge faces another macro within {channel / dbu:g} um", "; ".join(facing[:4]))
    report.check(not overlapping, "no SRAMs overlap", "; ".join(overlapping[:4]))
    report.check(not off_grid, "SRAMs on the manufacturing grid", " ".join(off_grid[:4]))


def check_layers(report, layout, settings, tech_layers):
    too_high = [layer for layer in tech_layers if re.fullmatch(r"M(\d+)", layer) and int(layer[1:]) > TOP_LAYER]
    report.check(not too_high, f"technology stops at M{TOP_LAYER}", " ".join(too_high))
    for key in ("signal_layers", "clock_layers"):
        top = int(settings[key].split("-")[1][1:])
        report.check(top <= TOP_LAYER, f"flow {key} {settings[key]} within M1..M{TOP_LAYER}")
    wires = sorted(layer for layer in layout["wire_layers"] if int(layer[1:]) > TOP_LAYER)
    report.check(not wires, f"no wire above M{TOP_LAYER}", " ".join(wires))


def check_chains(report, layout):
    components = layout["components"]
    pins_of = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    driver = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and pin in layout["pins"] and not pin.startswith(("prim_", "scan_out", "ahb_hr")):
                driver[net] = ("PIN", pin)
            elif inst != "PIN" and pin in ("QN", "GCLK", "Y"):
                driver[net] = (inst, pin)
    readers = defaultdict(list)
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("SI", "A"):
                readers[net].append((inst, pin))

    # Scan inputs behind the net, through any buffers and inverters that repair put in
    def scan_loads(net, depth=0):
        found = []
        for inst, pin in readers[net]:
            if pin == "SI":
                found.append(inst)
            elif depth < 16 and re.match(r"(CK)?(BUF|INV)|HB", components[inst][0]):
                found += scan_loads(pins_of[inst].get("Y"), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in layout["nets"].get(net, []):
            return True
        return depth < 16 and any(reaches_port(pins_of[inst].get("Y"), port, depth + 1)
                                  for inst, pin in readers[net]
                                  if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[inst][0]))

    def clock_of(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(32):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            following = pins_of[source[0]].get("CLK") or pins_of[source[0]].get("A")
            net = following
        return None

    # Spare flops stay off the chains, with their clock and scan pins tied low
    scan_flops = {name for name, (master, *_) in components.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")}
    seen = set()
    problems = []
    for chain, clock in CHAIN_CLOCKS.items():
        net = next((net for net, conns in layout["nets"].items() if ("PIN", f"scan_in[{chain}]") in conns), None)
        flops = []
        while net is not None and len(scan_loads(net)) == 1 and len(flops) <= len(scan_flops):
            flop = scan_loads(net)[0]
            flops.append(flop)
            net = pins_of[flop].get("QN")
        ends = net is not None and reaches_port(net, f"scan_out[{chain}]")
        if not flops or not ends:
            problems.append(f"chain {chain} broken after {len(flops)} flops")
            continue
        clocks = {clock_of(flop) for flop in flops}
        if clocks != {clock}:
            problems.append(f"chain {chain} clocked by {sorted(str(c) for c in clocks)}")
        if re.search(r"\.(stage|stage1)(\[\d+\])?(\$\S*)?$", flops[-1]):
            problems.append(f"chain {chain} ends on synchronizer stage {flops[-1]}")
        seen.update(flops)
    missed = scan_flops - seen
    report.check(not problems, f"{len(CHAIN_CLOCKS)} chains from scan_in to scan_out, one clock each, "
                 "none ending on a synchronizer's first stage", "; ".join(problems[:4]))
    report.check(not missed, f"every scan flop on a chain ({len(seen)} of {len(scan_flops)})", f"{len(missed)} left over")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or later DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--outline", default="flow/floorplan.cfg")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default="build/platform/asap7_7m", help="folder with the platform's files.tcl")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    parser.add_argument("--notch-clearance", action="append", default=[], metavar="LAYER=UM",
                        help="obstruction of LAYER starts this far inside the notch's shared edges")
    arguments = parser.parse_args()
    clearance = {}
    for entry in arguments.notch_clearance:
        layer, _, value = entry.partition("=")
        clearance[layer] = float(value)

    outline = read_outline(arguments.outline)
    settings = read_settings(arguments.settings)
    tech_lef, lefs = read_platform(arguments.platform)
    sizes = read_lef_sizes(lefs)
    tech_layers = lef_layers(tech_lef)
    layout = read_def(arguments.layout)
    report = Report()
    check_utilization(report, layout, sizes, arguments.netlist, outline, settings)
    notch = check_notch(report, layout, sizes, outline, tech_layers, clearance)
    check_pins(report, layout, outline)
    check_macros(report, layout, sizes, settings, notch)
    check_layers(report, layout, settings, tech_layers)
    if not arguments.no_chains:
        check_chains(report, layout)
    print(f"floorplan check: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
