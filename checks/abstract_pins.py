#!/usr/bin/env python3
"""The mpu abstract against the final DEF: pins as placed, nothing in the notch."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class ReadError(Exception):
    pass


def outline(path):
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(\w+)\s*=\s*([-+\d.eE]+)\s*(#.*)?$", line)
        if found:
            values[found[1]] = round(float(found[2]) * 1000)
    return values


def def_pins(path):
    """Pin shapes of the DEF by name, as sets of (layer, box) in DEF units."""
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["PINS"]:
                break
        else:
            raise ReadError(f"{path} has no PINS section")
        text = []
        for line in stream:
            if line.split()[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise ReadError(f"{path} has no end to its PINS section")
    if units != 1000:
        raise ReadError(f"{path} is not in units of 1000 per micron")
    statements = " ".join(text).split(";")

    pins = {}
    number = r"(-?\d+)"
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ReadError(f"unparsed pin statement '{statement.strip()[:60]}'")
        name = words[1]
        shapes = set()
        pending = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            for layer, x0, y0, x1, y1 in re.findall(rf"\+ LAYER (\S+) \( {number} {number} \) \( {number} {number} \)", port):
                pending.append((layer, int(x0), int(y0), int(x1), int(y1)))
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise ReadError(f"pin {name} has a shape this check does not read")
            placed = re.search(rf"\+ (?:FIXED|PLACED|COVER) \( {number} {number} \) (\w+)", port)
            if not placed:
                raise ReadError(f"pin {name} has no placement")
            if placed[3] != "N":
                raise ReadError(f"pin {name} is placed {placed[3]}, and only N is read")
            x, y = int(placed[1]), int(placed[2])
            shapes |= {(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, x0, y0, x1, y1 in pending}
            pending = []
        pins[name] = shapes
    return pins


def lef_macro(path):
    """Size, pin shapes with their use, and obstructions by layer of the one macro in a LEF."""
    size = None
    pins = {}
    uses = {}
    obstructions = {}
    section = None
    name = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif keyword == "PIN":
            section, name = "pin", words[1]
            pins[name] = set()
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "USE" and section == "pin":
            uses[name] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(round(float(word) * 1000) for word in words[1:5])
            if section == "pin":
                pins[name].add((layer, box))
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                raise ReadError(f"{path}:{number}: rectangle outside a pin or OBS")
        elif keyword == "POLYGON":
            raise ReadError(f"{path}:{number}: this check reads rectangles only")
        elif keyword == "END" and len(words) > 1 and words[1] == name:
            section = None
    if size is None:
        raise ReadError(f"{path} has no SIZE")
    return size, pins, uses, obstructions


def union_area(boxes):
    """Area covered by rectangles that may overlap, in nm2."""
    levels = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for bottom, top in zip(levels, levels[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= bottom and box[3] >= top)
        covered = 0
        reach = None
        for start, end in spans:
            if reach is None or start > reach:
                covered += end - start
                reach = end
            elif end > reach:
                covered += end - reach
                reach = end
        area += covered * (top - bottom)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/floorplan.cfg")
    args = parser.parse_args()

    shape = outline(args.floorplan)
    width, height = shape["die_width"], shape["die_height"]
    notch_x = width - shape["notch_width"]
    notch_y = height - shape["notch_height"]
    try:
        placed = def_pins(args.layout)
        size, pins, uses, obstructions = lef_macro(args.lef)
    except (OSError, ReadError) as error:
        print(f"FAIL abstract pins: {error}")
        return 1

    faults = []
    if size != (width, height):
        faults.append(f"size {size[0] / 1000} x {size[1] / 1000} um is not the die")

    # Pins as placed
    missing = sorted(set(placed) - set(pins))
    extra = sorted(set(pins) - set(placed))
    if missing:
        faults.append(f"{len(missing)} pins of the layout missing from the abstract, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins in the abstract that the layout lacks, first {extra[0]}")
    moved = sorted(name for name in set(placed) & set(pins) if placed[name] != pins[name])
    for name in moved[:5]:
        print(f"pins: {name} is {sorted(pins[name])[:2]} in the abstract, {sorted(placed[name])[:2]} in the layout")
    if moved:
        faults.append(f"{len(moved)} pins differ in layer or shape from the layout")
    matched = len(set(placed) & set(pins)) - len(moved)
    signals = sum(1 for name in pins if uses.get(name) == "SIGNAL")
    supplies = sorted(name for name in pins if uses.get(name) in ("POWER", "GROUND"))
    layers = sorted({layer for shapes in pins.values() for layer, box in shapes})
    print(f"pins: {matched} of {len(placed)} as placed in {args.layout.name} "
          f"({signals} signal, supplies {' '.join(supplies) or 'none'}), on {' '.join(layers)}")

    # Nothing in the notch, nothing off the die
    def reaches_notch(box):
        return box[2] > notch_x and box[3] > notch_y

    def off_die(box):
        return box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height

    shapes = [(f"pin {name}", layer, box) for name, found in pins.items() for layer, box in found]
    shapes += [("obstruction", layer, box) for layer, boxes in obstructions.items() for box in boxes]
    inside = [item for item in shapes if reaches_notch(item[2])]
    outside = [item for item in shapes if off_die(item[2])]
    for kind, layer, box in inside[:5]:
        print(f"pins: {kind} on {layer} at {' '.join(str(value / 1000) for value in box)} reaches into the notch")
    if inside:
        faults.append(f"{len(inside)} shapes reach into the notch")
    if outside:
        faults.append(f"{len(outside)} shapes lie off the die")

    # Obstruction figures
    l_area = width * height - (width - notch_x) * (height - notch_y)
    for layer, boxes in obstructions.items():
        area = union_area(boxes)
        print(f"pins: {layer} obstructed over {area / 1e6:.1f} um2 in {len(boxes)} rectangles "
              f"({100.0 * area / l_area:.2f}% of the L)")
    if not obstructions:
        faults.append("no obstruction at all")

    for fault in faults:
        print(f"pins: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} abstract pins: {args.lef.name} against {args.layout.name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
