#!/usr/bin/env python3
"""Copies of the final GDS with one fault each, for make gds-case."""

import argparse
from pathlib import Path

import klayout.db as db

M1 = (19, 0)
M2 = (20, 0)
M8 = (80, 0)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def kit_cell(layout, top, srams):
    """Master of the top cell's first placed kit cell, skipping vias and SRAMs."""
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.is_empty() and not cell.name.startswith("VIA_") and cell.name not in srams:
            return cell
    raise SystemExit("gds_damage: no kit cell placed in the top cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram", action="append", default=[])
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    def load():
        layout = db.Layout()
        layout.read(str(args.gds))
        return layout, layout.cell(args.top)

    # A box on M2 in the notch, and a kit cell placed there
    layout, top = load()
    box(layout, top, M2, 185.0, 130.0, 186.0, 131.0)
    cell = kit_cell(layout, top, args.sram)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(200.0, 150.0))))
    layout.write(str(args.out / "notch.gds"))
    print(f"gds_damage: notch.gds has a box on M2 and a {cell.name} in the notch")

    # A box on M8 inside the L
    layout, top = load()
    box(layout, top, M8, 50.0, 50.0, 51.0, 51.0)
    layout.write(str(args.out / "m8.gds"))
    print("gds_damage: m8.gds has a box on M8 at (50, 50) um")

    # A box on M1 left of the die, and a second top cell
    layout, top = load()
    box(layout, top, M1, -2.0, 10.0, -1.0, 11.0)
    stray = layout.create_cell("stray")
    box(layout, stray, M1, 10.0, 10.0, 11.0, 11.0)
    layout.write(str(args.out / "outside.gds"))
    print("gds_damage: outside.gds has a box on M1 left of the die and a second top cell, stray")

    # A kit cell whose layout was lost
    layout, top = load()
    cell = kit_cell(layout, top, args.sram)
    cell.clear()
    layout.write(str(args.out / "empty_cell.gds"))
    print(f"gds_damage: empty_cell.gds has {cell.name} emptied")

    # The top cell under another name
    layout, top = load()
    top.name = f"{args.top}_old"
    layout.write(str(args.out / "no_top.gds"))
    print(f"gds_damage: no_top.gds names its top cell {top.name}")

    # A file cut short
    with open(args.gds, "rb") as stream:
        head = stream.read(65536)
    (args.out / "unreadable.gds").write_bytes(head)
    print("gds_damage: unreadable.gds holds the first 64 KiB only")


if __name__ == "__main__":
    main()
