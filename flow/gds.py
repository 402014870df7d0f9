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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="folder of the seven-metal platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="master that has no layout in the kit and stays an empty cell")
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
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # Cells drawn from their LEF are emptied and filled from the kit's GDS.
    # The vias that the DEF defines stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Only the design's own tree is written, without the kit's other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    unknown = [name for name in empty if name not in args.black_box]
    if unknown:
        sys.exit(f"gds: no layout for {', '.join(unknown)}")
    if empty:
        print(f"gds: no layout in the kit for {', '.join(empty)}, left as empty cells")
    extra_tops = [cell.name for cell in merged.top_cells() if cell.name != args.top]
    if extra_tops:
        sys.exit(f"gds: cells outside the design's tree: {', '.join(extra_tops)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    print(f"gds: {args.out} written, {merged.cells()} cells under {args.top}")


if __name__ == "__main__":
    main()
