#!/usr/bin/env python3
"""Stand-in link receiver for the notch of mpu, as a LEF block with the link ports."""

import argparse
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# M4 (horizontal) and M5 (vertical) tracks of the platform, in nm
TRACK_PITCH = 48
TRACK_OFFSET = 12
PIN_WIDTH = 24
PIN_LENGTH = 192
EDGE_MARGIN = 1000
SETBACK = 192
STANDOFF = 72
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def outline(path):
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(\w+)\s*=\s*([-+\d.eE]+)\s*(#.*)?$", line)
        if found:
            values[found[1]] = round(float(found[2]) * 1000)
    return values


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def lane(number):
    base = 16 * number
    return [f"link_data[{bit}]" for bit in range(base + 15, base - 1, -1)] + \
        [f"link_valid[{number}]", f"link_sof[{number}]"]


def facing(path, origin_x, origin_y):
    """Link pins of a DEF as (port, layer, centre across the edge), in the stand-in's coordinates."""
    text = []
    with open(path) as stream:
        for line in stream:
            if line.split()[:1] == ["PINS"]:
                break
        else:
            raise SystemExit(f"link_receiver: {path} has no PINS section")
        for line in stream:
            if line.split()[:2] == ["END", "PINS"]:
                break
            text.append(line)
    number = r"(-?\d+)"
    pins = {}
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or not words[1].startswith("link_"):
            continue
        shape = re.findall(rf"\+ LAYER (\S+) \( {number} {number} \) \( {number} {number} \)", statement)
        placed = re.search(rf"\+ (?:FIXED|PLACED) \( {number} {number} \) N\b", statement)
        if len(shape) != 1 or not placed:
            raise SystemExit(f"link_receiver: pin {words[1]} in {path} is not one shape placed N")
        layer, x0, y0, x1, y1 = shape[0]
        x, y = int(placed[1]), int(placed[2])
        if layer == "M4":
            pins[words[1]] = (layer, y + (int(y0) + int(y1)) // 2 - origin_y)
        elif layer == "M5":
            pins[words[1]] = (layer, x + (int(x0) + int(x1)) // 2 - origin_x)
        else:
            raise SystemExit(f"link_receiver: pin {words[1]} in {path} is on {layer}, not M4 or M5")
    return pins


def on_track(origin, start, end, count):
    """Local positions of count pins from start to end, each on an absolute track."""
    positions = []
    for index in range(count):
        local = start + (end - start) * index / (count - 1)
        track = round((origin + local - TRACK_OFFSET) / TRACK_PITCH)
        positions.append(TRACK_OFFSET + track * TRACK_PITCH - origin)
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/floorplan.cfg")
    parser.add_argument("--gap", type=float, default=1.08, help="space left to the notch's inner edges, in um")
    parser.add_argument("--facing", type=Path, help="DEF of the block: face each of its link pins on the same layer and track")
    parser.add_argument("--name", default="link_receiver")
    parser.add_argument("--output", type=Path, default=ROOT / "tests/cases/link_receiver.lef")
    args = parser.parse_args()

    shape = outline(args.floorplan)
    gap = round(args.gap * 1000)
    width = shape["notch_width"] - gap
    height = shape["notch_height"] - gap
    origin_x = shape["die_width"] - width
    origin_y = shape["die_height"] - height

    # Lanes 0 to 7 and link_bc0 down the left edge, lanes 8 to 15 along the bottom
    left = [port for number in range(8) for port in lane(number)] + ["link_bc0"]
    bottom = [port for number in range(8, 16) for port in lane(number)]
    pins = []
    if args.facing:
        # Each pin stands back from the edge, so the router draws every link
        # across the boundary instead of taking the two pins as touching.
        block = facing(args.facing, origin_x, origin_y)
        missing = sorted(set(left + bottom) - set(block))
        if missing:
            raise SystemExit(f"link_receiver: {len(missing)} link ports missing from {args.facing}, first {missing[0]}")
        if [block[port][1] for port in left] != sorted((block[port][1] for port in left), reverse=True) or \
                [block[port][1] for port in bottom] != sorted(block[port][1] for port in bottom):
            raise SystemExit(f"link_receiver: the link pins of {args.facing} are not in lane order")
        for port in left + bottom:
            layer, centre = block[port]
            if (port in left) != (layer == "M4"):
                raise SystemExit(f"link_receiver: {port} is on {layer} in {args.facing}, not on its edge's layer")
            if layer == "M4":
                box = (SETBACK, centre - PIN_WIDTH // 2, SETBACK + PIN_LENGTH, centre + PIN_WIDTH // 2)
            else:
                box = (centre - PIN_WIDTH // 2, SETBACK, centre + PIN_WIDTH // 2, SETBACK + PIN_LENGTH)
            pins.append((port, layer, box))
    else:
        for port, y in zip(left, on_track(origin_y, height - EDGE_MARGIN, EDGE_MARGIN, len(left))):
            pins.append((port, "M4", (0, y - PIN_WIDTH // 2, PIN_LENGTH, y + PIN_WIDTH // 2)))
        for port, x in zip(bottom, on_track(origin_x, EDGE_MARGIN, width - EDGE_MARGIN, len(bottom))):
            pins.append((port, "M5", (x - PIN_WIDTH // 2, 0, x + PIN_WIDTH // 2, PIN_LENGTH)))
    reach = max(box[2] if layer == "M4" else box[3] for port, layer, box in pins)

    source = f" --facing {args.facing}" if args.facing else ""
    text = [
        f"# Written by tests/cases/link_receiver.py --gap {args.gap:g}{source}, from flow/floorplan.cfg",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {args.name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {args.name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(width)} BY {microns(height)} ;",
        "  SYMMETRY X Y ;",
    ]
    for port, layer, box in pins:
        text += [
            f"  PIN {port}",
            "    DIRECTION OUTPUT ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {' '.join(microns(value) for value in box)} ;",
            "    END",
            f"  END {port}",
        ]

    # The pin layers stay open for a pin length beyond the pins. A stand-in
    # that abuts the block keeps its other layers a wide-metal spacing from the
    # shared edges, because the block's obstructions reach them.
    text.append("  OBS")
    for layer in LAYERS:
        inset = reach + PIN_LENGTH if layer in ("M4", "M5") else STANDOFF if gap == 0 else 0
        text += [f"    LAYER {layer} ;", f"      RECT {microns(inset)} {microns(inset)} {microns(width)} {microns(height)} ;"]
    text += ["  END", f"END {args.name}", "", "END LIBRARY", ""]
    args.output.write_text("\n".join(text))
    print(f"{args.output}: {args.name} {microns(width)} x {microns(height)} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
