#!/usr/bin/env python3
"""Compares two GDS files of mpu layer by layer and fails where a layer that must stay changed."""

import argparse
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_compare: FAIL {message}")
    sys.exit(1)


def layer_names():
    """Names of the GDS layers, from the kit's own layer map."""
    technology = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyt")
    try:
        text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the kit's layer map cannot be read: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"{technology} holds no layer map")
    return names


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the GDS of the base release")
    parser.add_argument("--after", required=True, help="the GDS of the change")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--may-change", nargs="*", default=[],
                        help="layers by name (M2, V1) whose masks the change may remake")
    args = parser.parse_args()

    names_by_layer = layer_names()
    before = read(args.before, args.top)
    after = read(args.after, args.top)

    # Every layer of either file, by layer and datatype
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    if not layers:
        fail("neither file holds a layer")
    tops = (before.cell(args.top), after.cell(args.top))

    # The layers that a cell holds, itself and below
    def cell_layers(layout, cell):
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        return found

    # Placed cells: every instance of the top cell with its cell and place.
    # Those that only one file holds change the layers of their cell.
    def placements(layout, top):
        found = {}
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.is_regular_array(),
                   str(instance.a), str(instance.b), instance.na, instance.nb)
            found.setdefault(key, []).append(instance.bbox())
        return found

    placed = [placements(before, tops[0]), placements(after, tops[1])]
    moved = {}
    boxes = {}
    for key in set(placed[0]) | set(placed[1]):
        first, second = placed[0].get(key, []), placed[1].get(key, [])
        if len(first) != len(second):
            moved[key[0]] = moved.get(key[0], 0) + abs(len(first) - len(second))
            boxes.setdefault(key[0], []).extend(first + second)
    holders = {}
    for name in moved:
        for layout in (before, after):
            if layout.has_cell(name):
                for key in cell_layers(layout, layout.cell(layout.cell_by_name(name))):
                    holders.setdefault(key, []).append(name)
                break

    # A layer that may change is taken as changed wherever such placements
    # touch it. On any other layer, the merged shapes are compared inside the
    # boxes of those placements, since a via's pad can lie within a cell's pin.
    # A cell other than a via placed anew changes its layers outright.
    reasons = {}
    for key, cells in sorted(holders.items()):
        cells_placed = [name for name in cells if not name.startswith("VIA")]
        if names_by_layer.get(key) in args.may_change or cells_placed:
            reasons.setdefault(key, []).extend(f"{moved[name]} placements of {name}"
                                               for name in (cells_placed or cells)[:3])
            continue
        windows = [box for name in cells for box in boxes[name]]
        clipped = []
        for layout, top, index in ((before, tops[0], layers[key][0]), (after, tops[1], layers[key][1])):
            region = db.Region()
            if index is not None:
                for box in windows:
                    region += db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
            clipped.append(region.merged())
        difference = clipped[0] ^ clipped[1]
        if not difference.is_empty():
            area = difference.area() * before.dbu * before.dbu
            reasons.setdefault(key, []).append(
                f"{difference.count()} polygons where {', '.join(cells)} were placed again, {area:.3f} um2")

    # Cells of the same name must hold the same shapes on every layer
    names = {before.cell(index).name for index in range(before.cells())} & {after.cell(index).name for index in range(after.cells())}
    names.discard(args.top)
    for name in sorted(names):
        cells = (before.cell(name), after.cell(name))
        for key, (first, second) in layers.items():
            region_before = db.Region(cells[0].begin_shapes_rec(first)) if first is not None else db.Region()
            region_after = db.Region(cells[1].begin_shapes_rec(second)) if second is not None else db.Region()
            if not (region_before ^ region_after).is_empty():
                reasons.setdefault(key, []).append(f"cell {name} redrawn")

    # Shapes drawn in the top cell itself, the routing among them, by XOR
    changed = []
    kept = []
    for key in sorted(layers):
        name = names_by_layer.get(key, f"{key[0]}/{key[1]}")
        first, second = layers[key]
        region_before = db.Region(tops[0].shapes(first)) if first is not None else db.Region()
        region_after = db.Region(tops[1].shapes(second)) if second is not None else db.Region()
        difference = region_before ^ region_after
        if not difference.is_empty():
            area = difference.area() * before.dbu * before.dbu
            reasons.setdefault(key, []).append(f"{difference.count()} polygons of the top cell, {area:.3f} um2")
        label = f"{name} {key[0]}/{key[1]}"
        if key in reasons:
            changed.append((label, name))
            print(f"mask_compare: {label:<18} differs: {'; '.join(reasons[key][:3])}")
        else:
            kept.append(label)
            print(f"mask_compare: {label:<18} same")

    unexpected = [label for label, name in changed if name not in args.may_change]
    print(f"mask_compare: {len(changed)} layers changed ({', '.join(label for label, name in changed) or 'none'}),"
          f" {len(kept)} the same")
    if unexpected:
        fail(f"layers that must stay changed: {', '.join(unexpected)}")
    if not changed:
        fail("no layer changed, so the files are the same release")
    print("mask_compare: PASS")


if __name__ == "__main__":
    main()
