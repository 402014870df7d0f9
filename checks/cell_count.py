#!/usr/bin/env python3
"""Cell counts and utilization of a placed mpu layout, from its DEF."""

import argparse
import re
import sys
from collections import Counter

# Hold repair names every cell that it puts in holdN. It also sizes some port
# buffers (inputN) up to delay cells, which are counted with the port buffers.
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"HB[1-4]")
SPARE_PREFIX = "spare_"
PHYSICAL = {"filler": re.compile(r"FILLER"), "tap": re.compile(r"TAPCELL"), "decap": re.compile(r"DECAP")}

STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
COUNTED_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES",
                    "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}
STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class Failure(Exception):
    pass


def read_outline(path):
    outline = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s*=\s*([-0-9.]+)\s*$", line)
        if match:
            outline[match.group(1)] = float(match.group(2))
    for key in ("die_width", "die_height", "notch_width", "notch_height", "core_margin"):
        if key not in outline:
            raise Failure(f"{path} has no {key}")
    return outline


def read_platform(folder):
    files = {}
    for line in open(f"{folder}/files.tcl"):
        match = re.match(r"set\s+(\w+(?:\([\w,]+\))?)\s+(\S+)\s*$", line)
        if match:
            files[match.group(1)] = match.group(2)
    return [path for key, path in files.items() if key.startswith(("cell_lef(", "macro_lef("))]


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    layout = {"components": [], "die": None, "dbu": None}
    ended = False
    section = None
    declared = entries = 0
    pending = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended:
                raise Failure(f"{path} line {number}: '{words[0]}' after END DESIGN")

            # Sections: entries begin with a dash, and only components are read
            if section:
                if words[0] == "END" and not pending:
                    if len(words) != 2 or words[1] != section:
                        raise Failure(f"{path} line {number}: '{line.strip()}' inside {section}")
                    if section != "PROPERTYDEFINITIONS" and entries != declared:
                        raise Failure(f"{path}: {section} declares {declared} entries and holds {entries}")
                    section = None
                elif words[0] == "-" and not pending:
                    entries += 1
                    if section == "COMPONENTS":
                        pending, start = words, number
                elif section == "COMPONENTS":
                    if not pending:
                        raise Failure(f"{path} line {number}: unparsed '{line.strip()[:40]}' in COMPONENTS")
                    pending = pending + words
                if pending and pending[-1].endswith(";"):
                    layout["components"].append(component(path, start, pending))
                    pending = []
                continue

            # Statements of the design
            if not pending:
                start = number
            pending = pending + words
            if pending[:2] == ["END", "DESIGN"]:
                ended = True
                pending = []
                continue
            if not pending[-1].endswith(";"):
                continue
            tokens = " ".join(pending).rstrip(";").split()
            pending = []
            keyword = tokens[0]
            if keyword in COUNTED_SECTIONS:
                if len(tokens) != 2 or not tokens[1].isdigit():
                    raise Failure(f"{path} line {start}: {keyword} without a count")
                section, declared, entries = keyword, int(tokens[1]), 0
            elif keyword == "PROPERTYDEFINITIONS":
                section = keyword
            elif keyword == "UNITS":
                layout["dbu"] = int(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens[1:] if re.fullmatch(r"-?\d+", token)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif keyword not in STATEMENTS:
                raise Failure(f"{path} line {start}: unparsed DEF statement '{' '.join(tokens[:4])}'")
    if section:
        raise Failure(f"{path} ends inside {section}")
    if pending:
        raise Failure(f"{path} ends inside a statement begun at line {start}")
    if not ended:
        raise Failure(f"{path} has no END DESIGN")
    if layout["die"] is None or layout["dbu"] is None:
        raise Failure(f"{path} has no {'DIEAREA' if layout['die'] is None else 'UNITS'}")
    if not layout["components"]:
        raise Failure(f"{path} has no components")
    return layout


def component(path, number, tokens):
    if len(tokens) < 3:
        raise Failure(f"{path} line {number}: component without a master")
    name, master = tokens[1].replace("\\", ""), tokens[2]
    status = None
    for index, token in enumerate(tokens[3:-1], 3):
        if token == "+" and tokens[index + 1] in STATUSES:
            status = tokens[index + 1]
    if status in (None, "UNPLACED"):
        raise Failure(f"{path} line {number}: {name} is not placed")
    return name, master


def netlist_instances(path, masters):
    count = 0
    for line in open(path):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) in masters:
            count += 1
    return count


def used_spares(path):
    """Spare cells that an ECO has wired, by name and master: those with an input off the cluster's tie net."""
    used = {}
    text = open(path).read()
    for master, name, body in re.findall(r"^\s*(\S+)\s+(spare_\S+)\s*\((.*?)\);", text, re.M | re.S):
        nets = re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body)
        if any(pin not in ("Y", "QN", "L") and net and not net.endswith("_tie") for pin, net in nets):
            used[name.replace("\\", "")] = master
    return used


def area(masters, counts):
    total = 0.0
    for master, count in counts.items():
        width, height = masters[master]["size"]
        total += width * height * count
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed, routed or final DEF")
    parser.add_argument("--netlist", help="netlist written with the DEF, fillers left out, to compare counts")
    parser.add_argument("--platform", default="build/platform/asap7_7m", help="folder with the platform's files.tcl")
    parser.add_argument("--outline", default="flow/floorplan.cfg")
    parser.add_argument("--max-cells", type=int, help="goal for placed cells without fillers, taps and spares")
    parser.add_argument("--max-hold", type=int, help="goal for hold repair cells")
    arguments = parser.parse_args()

    try:
        outline = read_outline(arguments.outline)
        masters = read_lef_masters(read_platform(arguments.platform))
        layout = read_def(arguments.layout)
    except (OSError, Failure, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    # Cells by kind
    kinds = {kind: Counter() for kind in ("cell", "filler", "tap", "decap", "spare", "sram")}
    hold = Counter()
    port_delay = 0
    unknown = set()
    for name, master in layout["components"]:
        if master not in masters or masters[master]["size"] is None:
            unknown.add(master)
            continue
        physical = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if physical:
            kinds[physical][master] += 1
        elif masters[master]["class"] == "BLOCK":
            kinds["sram"][master] += 1
        elif name.startswith(SPARE_PREFIX):
            kinds["spare"][master] += 1
        else:
            kinds["cell"][master] += 1
            if HOLD_NAME.match(name):
                hold[master] += 1
            elif DELAY_CELL.match(master):
                port_delay += 1
    if unknown:
        print(f"FAIL masters without a LEF size: {' '.join(sorted(unknown)[:5])}")
        return 1

    # The L inside the core, as in the floorplan
    die = tuple(value / layout["dbu"] for value in layout["die"])
    if abs(die[2] - outline["die_width"]) > 1e-3 or abs(die[3] - outline["die_height"]) > 1e-3:
        print(f"FAIL DIEAREA {die[2]:.3f} x {die[3]:.3f} um is not the outline of {arguments.outline}")
        return 1
    margin = outline["core_margin"]
    l_area = (outline["die_width"] - 2 * margin) * (outline["die_height"] - 2 * margin) \
        - (outline["notch_width"] - margin) * (outline["notch_height"] - margin)

    cells = sum(kinds["cell"].values())
    spares = sum(kinds["spare"].values())
    srams = sum(kinds["sram"].values())
    holds = sum(hold.values())
    cell_area = area(masters, kinds["cell"])
    spare_area = area(masters, kinds["spare"])
    sram_area = area(masters, kinds["sram"])
    print(f"layout: {arguments.layout}")
    print(f"placed cells: {cells} (without {sum(kinds['filler'].values())} fillers, {sum(kinds['tap'].values())} taps, "
          f"{sum(kinds['decap'].values())} decaps, {spares} spares and {srams} SRAMs)")
    print(f"hold repair cells: {holds} ({', '.join(f'{count} {master}' for master, count in sorted(hold.items()))})")
    print(f"port buffers sized to delay cells: {port_delay}")
    print(f"spare cells: {spares}")
    for master, count in sorted(kinds["spare"].items()):
        print(f"    {count:5d} {master}")
    print(f"SRAMs: {srams} ({', '.join(f'{count} {master}' for master, count in sorted(kinds['sram'].items()))})")
    print(f"area: cells {cell_area:.1f} um2, spares {spare_area:.1f} um2, SRAMs {sram_area:.1f} um2, L {l_area:.1f} um2")
    print(f"utilization of the L: {100 * (cell_area + sram_area) / l_area:.2f}% without spares, "
          f"{100 * (cell_area + spare_area + sram_area) / l_area:.2f}% with spares")

    failures = 0
    if arguments.netlist:
        try:
            instances = netlist_instances(arguments.netlist, masters)
        except OSError as error:
            print(f"FAIL {error}")
            return 1
        in_def = len(layout["components"]) - sum(kinds["filler"].values())
        if instances != in_def:
            print(f"FAIL netlist {arguments.netlist} holds {instances} instances, the DEF {in_def} without fillers")
            failures += 1

        # Spares that an ECO took, and the pool left in each cluster
        used = used_spares(arguments.netlist)
        print(f"spare cells used by an ECO: {len(used)}")
        for master, count in sorted(Counter(used.values()).items()):
            print(f"    {count:5d} {master}")
        pool = {}
        for name, master in layout["components"]:
            if name.startswith(SPARE_PREFIX) and name not in used and not master.startswith("TIE"):
                cluster = name.rsplit("_", 2)[0]
                pool.setdefault(cluster, Counter())[master.split("_")[0]] += 1
        print(f"spare pool left: {sum(sum(counts.values()) for counts in pool.values())} cells in {len(pool)} clusters")
        for cluster, counts in sorted(pool.items()):
            print(f"    {cluster:<12} {' '.join(f'{count} {master}' for master, count in sorted(counts.items()))}")
    if arguments.max_cells is not None and cells > arguments.max_cells:
        print(f"FAIL {cells} placed cells, above the goal of {arguments.max_cells}")
        failures += 1
    if arguments.max_hold is not None and holds > arguments.max_hold:
        print(f"FAIL {holds} hold repair cells, above the goal of {arguments.max_hold}")
        failures += 1
    print(f"cell count: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
