#!/usr/bin/env python3
"""Abstract of mpu with its obstructions drawn over the L outline."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NUMBER = r"-?[\d.]+"

# A signal pin farther than this from the outline is not an edge pin, and
# opening a slot from it to the edge would uncover the block's own wires.
MAX_INSET = 500


def outline(path):
    values = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(\w+)\s*=\s*([-+\d.eE]+)\s*(#.*)?$", line)
        if found:
            values[found[1]] = round(float(found[2]) * 1000)
    return values


def layer_rules(path):
    """Minimum width and spacing of each routing layer in the technology LEF, in nm."""
    rules = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] in (["WIDTH"], ["SPACING"]) and len(words) >= 3 and words[2] == ";":
            rules.setdefault(layer, {}).setdefault(words[0].lower(), round(float(words[1]) * 1000))
    return {name: rule for name, rule in rules.items() if "width" in rule and "spacing" in rule}


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def slot(box, spacing, end_spacing, width, height, notch_x, notch_y):
    """A pin grown by the spacing and carried out to the nearest edge of the L.

    A pin that already reaches the edge gets no slot in front of it. It is
    grown by the spacing beside it and by the end spacing behind its inner end.
    """
    x0, y0, x1, y1 = box
    edges = [(x0, "left"), (y0, "bottom")]
    if y1 <= notch_y:
        edges.append((width - x1, "right"))
    if x1 <= notch_x:
        edges.append((height - y1, "top"))
    if y0 >= notch_y:
        edges.append((notch_x - x1, "notch left"))
    if x0 >= notch_x:
        edges.append((notch_y - y1, "notch bottom"))
    distance, edge = min(edges)
    if distance == 0:
        if edge in ("left", "right", "notch left"):
            y0, y1 = y0 - spacing, y1 + spacing
        else:
            x0, x1 = x0 - spacing, x1 + spacing
        if edge == "left":
            x1 += end_spacing
        elif edge == "bottom":
            y1 += end_spacing
        elif edge in ("right", "notch left"):
            x0 -= end_spacing
        else:
            y0 -= end_spacing
        return distance, (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))
    x0, y0, x1, y1 = x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing
    if edge == "left":
        x0 = 0
    elif edge == "bottom":
        y0 = 0
    elif edge == "right":
        x1 = width
    elif edge == "top":
        y1 = height
    elif edge == "notch left":
        x1 = notch_x
    else:
        y1 = notch_y
    return distance, (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))


def subtract(spans, cuts):
    """Parts of the x spans that no cut covers."""
    for cut_start, cut_end in sorted(cuts):
        kept = []
        for start, end in spans:
            if cut_end <= start or cut_start >= end:
                kept.append((start, end))
                continue
            if start < cut_start:
                kept.append((start, cut_start))
            if cut_end < end:
                kept.append((cut_end, end))
        spans = kept
    return spans


def rectangles(width, height, notch_x, notch_y, slots):
    """The L less the slots, as rectangles in horizontal bands."""
    levels = sorted({0, notch_y, height} | {y for box in slots for y in (box[1], box[3])})
    result = []
    open_boxes = {}
    for bottom, top in zip(levels, levels[1:]):
        spans = [(0, width if bottom < notch_y else notch_x)]
        spans = subtract(spans, [(box[0], box[2]) for box in slots if box[1] < top and box[3] > bottom])
        # A rectangle grows upwards while the band above keeps its span
        carried = {}
        for span in spans:
            if span in open_boxes:
                carried[span] = open_boxes.pop(span)
            else:
                carried[span] = bottom
        for (start, end), base in open_boxes.items():
            result.append((start, base, end, bottom))
        open_boxes = carried
    for (start, end), base in open_boxes.items():
        result.append((start, base, end, height))
    return sorted(result, key=lambda box: (box[1], box[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--box", type=Path, required=True, help="abstract with each occupied layer obstructed over the die")
    parser.add_argument("--tech", type=Path, required=True, help="technology LEF")
    parser.add_argument("--floorplan", type=Path, default=ROOT / "flow/floorplan.cfg")
    parser.add_argument("--slot-spacing", type=float, help="space beside each pin in its slot, in um; default the layer's spacing")
    parser.add_argument("--end-spacing", action="append", default=[], metavar="LAYER=UM",
                        help="space behind the inner end of a pin on the edge, on one layer (default the layer's spacing)")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    end_spacing = {}
    for item in args.end_spacing:
        found = re.fullmatch(r"(\w+)=([\d.]+)", item)
        if not found:
            sys.exit(f"abstract: --end-spacing {item} is not LAYER=UM")
        end_spacing[found[1]] = round(float(found[2]) * 1000)

    shape = outline(args.floorplan)
    width, height = shape["die_width"], shape["die_height"]
    notch_x = width - shape["notch_width"]
    notch_y = height - shape["notch_height"]
    rules = layer_rules(args.tech)

    lines = args.box.read_text().splitlines()
    if not any(re.match(r"\s*DATABASE MICRONS 1000 ;", line) for line in lines):
        sys.exit(f"abstract: {args.box} is not in units of 1000 per micron")
    size = [line for line in lines if re.match(rf"\s*SIZE {NUMBER} BY {NUMBER} ;", line)]
    if len(size) != 1 or [round(float(word) * 1000) for word in size[0].split()[1:4:2]] != [width, height]:
        sys.exit(f"abstract: the macro size in {args.box} is not the die of floorplan.cfg")

    # Obstructions as written: one die-sized rectangle per layer
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"abstract: expected one OBS section in {args.box}, found {len(starts)}")
    start = starts[0]
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    layers = []
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
        elif words[:1] == ["RECT"] and [round(float(word) * 1000) for word in words[1:5]] == [0, 0, width, height]:
            continue
        else:
            sys.exit(f"abstract: unexpected obstruction line '{line.strip()}' in {args.box}")
    if not layers:
        sys.exit(f"abstract: no obstructed layer in {args.box}")

    # Pins, which must lie in the L
    pins = []
    name = use = layer = None
    for line in lines[:start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            name, use = words[1], None
        elif words[:1] == ["USE"] and name:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = tuple(round(float(word) * 1000) for word in words[1:5])
            if box[2] > notch_x and box[3] > notch_y:
                sys.exit(f"abstract: pin {name} reaches into the notch at {' '.join(words[1:5])}")
            pins.append((name, use, layer, box))

    # A slot through the obstruction from each signal pin to its edge
    # Supply pins stay under the obstruction, because the chip reaches them
    # from above M7 and needs no way in on the pin layer.
    slots = {}
    on_edge = 0
    for name, use, layer, box in pins:
        if use != "SIGNAL":
            continue
        if layer not in rules:
            sys.exit(f"abstract: no width and spacing for layer {layer} of pin {name} in {args.tech}")
        margin = rules[layer]["spacing"] if args.slot_spacing is None else round(args.slot_spacing * 1000)
        distance, opening = slot(box, margin, end_spacing.get(layer, margin), width, height, notch_x, notch_y)
        if distance > MAX_INSET:
            sys.exit(f"abstract: pin {name} stands {microns(distance)} um inside the outline")
        on_edge += distance == 0
        slots.setdefault(layer, []).append(opening)
    unused = sorted(set(end_spacing) - set(slots))
    if unused:
        sys.exit(f"abstract: --end-spacing names {', '.join(unused)}, where no signal pin lies")

    # On a layer with slots the obstruction counts as a minimum-width wire.
    # Taken as wide metal, it would ask for the wide spacing (0.072 um on M4)
    # beside each slot, and a slot that wide uncovers the neighbouring tracks,
    # where the block has wires of its own next to some pins.
    obstructions = []
    counts = []
    for layer in layers:
        boxes = rectangles(width, height, notch_x, notch_y, slots.get(layer, []))
        if layer in slots:
            obstructions.append(f"    LAYER {layer} DESIGNRULEWIDTH {microns(rules[layer]['width'])} ;")
        else:
            obstructions.append(f"    LAYER {layer} ;")
        obstructions += [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in boxes]
        counts.append(f"{layer} {len(boxes)}")

    openings = sum(len(boxes) for boxes in slots.values())
    comments = 0
    while comments < len(lines) and lines[comments].startswith("#"):
        comments += 1
    kind = "a slot at" if openings > on_edge else "an opening around"
    note = [f"# Obstructions redrawn over the L outline by flow/abstract_lef.py, with {kind} each signal pin"]
    text = lines[:comments] + note + lines[comments:start + 1] + obstructions + lines[end:]
    args.output.write_text("\n".join(text) + "\n")
    print(f"abstract: {len(pins)} pin shapes, {on_edge} signal pins on the edge, {openings - on_edge} in slots, "
          f"notch at x >= {microns(notch_x)} um, y >= {microns(notch_y)} um left open")
    print(f"abstract: rectangles by layer: {', '.join(counts)}")


if __name__ == "__main__":
    main()
