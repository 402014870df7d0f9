#!/usr/bin/env python3
"""Fails when a GDS has a shape in the notch or outside the die, or an empty cell that is not an SRAM."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(messages):
    for message in messages:
        print(f"gds_outline: FAIL {message}")
    sys.exit(1)


def read_outline(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail([f"the outline cannot be read: {error}"])
    outline = {key: float(value) for key, value in re.findall(r"(?m)^\s*(\w+)\s*=\s*([-0-9.]+)\s*$", text)}
    missing = [key for key in ("die_width", "die_height", "notch_width", "notch_height") if key not in outline]
    if missing:
        fail([f"{path} gives no {', '.join(missing)}"])
    return outline


def um(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:g},{box.bottom:g};{box.right:g},{box.top:g}) um"


def found(shapes, texts):
    words = []
    if shapes:
        words.append(f"{shapes} {'shape' if shapes == 1 else 'shapes'}")
    if texts:
        words.append(f"{len(texts)} {'label' if len(texts) == 1 else 'labels'}")
    return " and ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--outline", default="flow/floorplan.cfg")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master, which may be an empty cell")
    args = parser.parse_args()
    outline = read_outline(args.outline)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail([f"{args.gds} cannot be read: {error}"])
    if not layout.has_cell(args.top):
        fail([f"{args.gds} has no cell {args.top}"])
    top = layout.cell(args.top)
    dbu = layout.dbu

    die = db.DBox(0, 0, outline["die_width"], outline["die_height"]).to_itype(dbu)
    notch = db.DBox(outline["die_width"] - outline["notch_width"], outline["die_height"] - outline["notch_height"],
                    outline["die_width"], outline["die_height"]).to_itype(dbu)
    notch_region = db.Region(notch)
    notch_inside = notch.enlarged(-1, -1)
    problems = [f"top cell {cell.name} is outside the design's tree"
                for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]

    # Shapes in the notch and beyond the die, flattened, on every layer and
    # datatype. A shape that only touches the notch's edge is allowed, since
    # the link pins sit on it.
    layers = 0
    for index in layout.layer_indexes():
        if top.bbox(index).empty():
            continue
        layers += 1
        name = str(layout.get_info(index))

        near = db.Region(top.begin_shapes_rec_touching(index, notch))
        near.merged_semantics = False
        hits = near.overlapping(notch_region)
        texts = [text for text in db.Texts(top.begin_shapes_rec_touching(index, notch)).each()
                 if notch_inside.contains(text.position())]
        if hits.count() or texts:
            inside = hits & notch_region
            spread = inside.bbox()
            for text in texts:
                spread += db.Box(text.position(), text.position())
            area = f" covering {inside.area() * dbu * dbu:.4f} um2" if hits.count() else ""
            problems.append(f"{found(hits.count(), texts)} on {name} in the notch{area}, within {um(spread, dbu)}")

        if not top.bbox(index).inside(die):
            everything = db.Region(top.begin_shapes_rec(index))
            everything.merged_semantics = False
            hits = everything.not_inside(db.Region(die))
            texts = [text for text in db.Texts(top.begin_shapes_rec(index)).each() if not die.contains(text.position())]
            spread = hits.bbox()
            for text in texts:
                spread += db.Box(text.position(), text.position())
            problems.append(f"{found(hits.count(), texts)} on {name} outside the die, within {um(spread, dbu)}")

    # Empty cells
    # The kit has only LEF abstracts for the SRAMs, so they may be empty
    # cells. Any other empty cell would be a master whose layout was lost.
    tree = [top.cell_index()] + list(top.called_cells())
    placed = Counter()
    for index in tree:
        for instance in layout.cell(index).each_inst():
            placed[instance.cell.name] += instance.cell_inst.size()
    empty = sorted(layout.cell(index).name for index in tree if layout.cell(index).is_empty())
    for name in empty:
        if name not in args.sram:
            problems.append(f"cell {name} ({placed[name]} placed) is empty and is not an SRAM")
    if problems:
        fail([f"{args.gds}: {problem}" for problem in problems])

    drawn = [f"{name} ({placed[name]} placed)" for name in args.sram if name in placed and name not in empty]
    blank = [f"{name} ({placed[name]} placed)" for name in empty]
    print(f"gds_outline: PASS {args.gds}, top cell {args.top}: no shape in the notch {um(notch, dbu)} "
          f"or outside the die on {layers} layers; {len(tree)} cells, empty: {', '.join(blank) or 'none'}; "
          f"SRAMs drawn: {', '.join(drawn) or 'none'}")


if __name__ == "__main__":
    main()
