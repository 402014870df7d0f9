#!/usr/bin/env python3
"""Faulty copies of the mpu abstract that make lef-check must reject."""

import argparse
import re
from pathlib import Path

# One M4 track
PIN_SHIFT = 0.048


def whole_box(lines):
    """Each obstructed layer blocked over the whole bounding box, as the tool writes it."""
    size = next(line for line in lines if line.strip().startswith("SIZE"))
    width, height = size.split()[1], size.split()[3]
    result = []
    inside = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            result += [f"    LAYER {words[1]} ;", f"     RECT  0 0 {width} {height} ;"]
            continue
        elif inside:
            continue
        result.append(line)
    return result


def moved_pin(lines, name):
    """The pin moved up by one track."""
    result = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = None
        if pin == name and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            line = re.sub(r"RECT.*", f"RECT {x0:g} {y0 + PIN_SHIFT:.3f} {x1:g} {y1 + PIN_SHIFT:.3f} ;", line)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", type=Path, required=True, help="the abstract from make views")
    parser.add_argument("--out", type=Path, required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    lines = args.abstract.read_text().splitlines()
    note = f"# Faulty copy of {args.abstract.name} from tests/cases/bad_abstracts.py: "
    args.out.mkdir(parents=True, exist_ok=True)
    cases = {
        "box": (whole_box(lines), "whole-box obstructions"),
        "moved_pin": (moved_pin(lines, "link_bc0"), f"link_bc0 moved up by {PIN_SHIFT} um"),
    }
    for case, (text, what) in cases.items():
        path = args.out / f"{case}.lef"
        path.write_text("\n".join([note + what] + text) + "\n")
        print(f"{path}: {what}")


if __name__ == "__main__":
    main()
