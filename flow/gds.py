#!/usr/bin/env python3
"""GDS of a layout stage: its DEF streamed with the platform's layer map, with the kit's cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def read_platform(folder):
    """Paths that flow/platform.tcl wrote into files.tcl, by variable name."""
    files = {}
    with open(f"{folder}/files.tcl") as stream:
        for line in stream:
            match = re.match(r"set\s+(\S+)\s+(.+?)\s*$", line)
            if match:
                files[match.group(1)] = match.group(2)
    return files


def read_outline(path):
    """floorplan.cfg as a dict of numbers."""
    outline = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(\w+)\s*=\s*([-0-9.]+)\s*$", line)
            if match:
                outline[match.group(1)] = float(match.group(2))
    return outline


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="folder of the seven-metal platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", default="flow/floorplan.cfg")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sram", action="append", default=[], help="SRAM master, which has only a LEF abstract in the kit")
    parser.add_argument("--sram-view", choices=["empty", "abstract"], default="empty",
                        help="SRAM cells left empty, or drawn from their LEF")
    args = parser.parse_args()

    files = read_platform(args.platform)
    vts = sorted(key[len("cell_lef("):-1] for key in files if key.startswith("cell_lef("))
    lefs = [files["tech_lef"]] + [files[f"cell_lef({vt})"] for vt in vts]
    lefs += [value for key, value in files.items() if key.startswith("macro_lef(")]
    cell_gds = [files[f"cell_gds({vt})"] for vt in vts]

    # The technology's layer map, with every LEF named by its full path, so
    # that no via or cell is lost to a path taken from the DEF's folder
    technology = db.Technology()
    technology.load(files["klayout_lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Placement blockages are left out. The layer map has no layer for them,
    # so the notch's blockage would land on a spare layer number in the notch.
    config.produce_placement_blockages = False

    # SRAMs
    # The kit has only LEF abstracts for the SRAMs, so their cells stay empty
    # and the chip's own SRAM layout can replace them by name. Drawn from the
    # LEF (--sram-view abstract), their pins are 24 nm wide and 24 nm from the
    # power pins, and the kit's DRC deck flags them under M4.W.5 and M4.S.2.
    # Their obstructions then go on the kit's blockage datatype (19/4 for M1),
    # because on drawn metal a full-size OBS would short every pin.
    if args.sram_view == "abstract":
        config.macro_resolution_mode = 1
        config.produce_obstructions = True
        config.obstructions_datatype = 4

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # Die outline
    # The DEF gives the die as its bounding box. The notch is cut out of it
    # here, so that the receiver's corner holds no shape at all.
    outline = read_outline(args.outline)
    die = db.DBox(0, 0, outline["die_width"], outline["die_height"]).to_itype(layout.dbu)
    notch = db.DBox(outline["die_width"] - outline["notch_width"], outline["die_height"] - outline["notch_height"],
                    outline["die_width"], outline["die_height"]).to_itype(layout.dbu)
    outline_layers = [index for index in layout.layer_indexes()
                      if layout.get_info(index).name == config.cell_outline_layer]
    if len(outline_layers) != 1:
        sys.exit(f"gds: {args.def_file} gives no single {config.cell_outline_layer} layer")
    die_shapes = top.shapes(outline_layers[0])
    boxes = [shape.bbox() for shape in die_shapes.each()]
    if boxes != [die]:
        sys.exit(f"gds: the die area of {args.def_file} is {boxes}, not {die} from {args.outline}")
    die_shapes.clear()
    die_shapes.insert(db.Region(die) - db.Region(notch))

    # Cells drawn from their LEF are emptied and filled from the kit's GDS.
    # The vias that the DEF defines stay as they are, and so do the SRAM
    # abstracts when they are asked for.
    kept = {args.top}
    if args.sram_view == "abstract":
        kept.update(args.sram)
    for cell in layout.each_cell():
        if cell.name not in kept and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Only the design's own tree is written, without the kit's other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    unknown = [name for name in empty if name not in args.sram]
    if unknown:
        sys.exit(f"gds: no layout for {', '.join(unknown)}")
    if empty:
        print(f"gds: no layout in the kit for {', '.join(empty)}, left as empty cells")
    abstracts = [name for name in args.sram if merged.has_cell(name) and not merged.cell(name).is_empty()]
    if abstracts:
        print(f"gds: LEF abstracts drawn for {', '.join(abstracts)}")
    extra_tops = [cell.name for cell in merged.top_cells() if cell.name != args.top]
    if extra_tops:
        sys.exit(f"gds: cells outside the design's tree: {', '.join(extra_tops)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    print(f"gds: {args.out} written, {merged.cells()} cells under {args.top}")


if __name__ == "__main__":
    main()
