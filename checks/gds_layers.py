#!/usr/bin/env python3
"""Fails when a GDS holds any shape on a metal or via layer above M7."""

import argparse
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

TOP_METAL = 7


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def removed_layers():
    """GDS layer numbers of the metals above TOP_METAL and of the vias to them, from the kit's own layer map."""
    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
    try:
        text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the kit's layer map cannot be read: {error}")
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        found = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
        if found and (int(found[2]) > TOP_METAL or found[1] == "V" and int(found[2]) == TOP_METAL):
            numbers.setdefault(int(layer), set()).add(f"{name} {layer}/{datatype}")
    if not numbers:
        fail(f"{technology} maps no layer above M{TOP_METAL}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the design's top cell")
    args = parser.parse_args()
    path = args.gds
    numbers = removed_layers()

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(args.top):
        fail(f"{path} has no cell {args.top}")
    tops = layout.top_cells()

    # Every datatype of those layer numbers counts, so blockage and pin purposes do too.
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            count, first = 0, None
            while not shapes.at_end():
                if first is None:
                    first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu).center()
                count += 1
                shapes.next()
            if count:
                found.append(f"{count} on {info.layer}/{info.datatype} ({', '.join(sorted(numbers[info.layer]))}) in {top.name}, first at {first} um")

    names = ", ".join(sorted({entry.split()[0].split(".")[0] for entries in numbers.values() for entry in entries}))
    if found:
        fail(f"{path} has shapes above M{TOP_METAL}: " + "; ".join(found))
    print(f"gds_layers: PASS {path} has no shape on {names} (GDS layers {', '.join(map(str, sorted(numbers)))}), top cell {args.top}")


if __name__ == "__main__":
    main()
