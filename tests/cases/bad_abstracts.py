#!/usr/bin/env python3
"""Faulty copies of the mpu abstract that make lef-check must reject."""

import argparse
import re
from pathlib import Path

# One M4 track
PIN_SHIFT = 0.048

# Release 1.0's distance from the notch edge
PULL_BACK = 0.144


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


def pulled_back(lines, name):
    """The pin moved back from the notch edge, M4 to the left and M5 downwards."""
    result = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if pin == name and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if layer == "M4":
                x0, x1 = x0 - PULL_BACK, x1 - PULL_BACK
            else:
                y0, y1 = y0 - PULL_BACK, y1 - PULL_BACK
            line = re.sub(r"RECT.*", f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;", line)
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", type=Path, required=True, help="the abstract from make views")
    parser.add_argument("--out", type=Path, required=True, help="folder for the faulty copies")
    parser.add_argument("--cases", nargs="+", default=["box", "moved_pin", "pulled_back"])
    args = parser.parse_args()

    lines = args.abstract.read_text().splitlines()
    note = f"# Faulty copy of {args.abstract.name} from tests/cases/bad_abstracts.py: "
    args.out.mkdir(parents=True, exist_ok=True)
    cases = {
        "box": (whole_box(lines), "whole-box obstructions"),
        "moved_pin": (moved_pin(lines, "link_bc0"), f"link_bc0 moved up by {PIN_SHIFT} um"),
        "pulled_back": (pulled_back(lines, "link_data[128]"), f"link_data[128] pulled back from the notch edge by {PULL_BACK} um"),
    }
    for case in args.cases:
        text, what = cases[case]
        path = args.out / f"{case}.lef"
        path.write_text("\n".join([note + what] + text) + "\n")
        print(f"{path}: {what}")


if __name__ == "__main__":
    main()
