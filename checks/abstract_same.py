#!/usr/bin/env python3
"""Pins and notch obstructions of an mpu abstract against those of an earlier release."""

import argparse
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\w+)\s*=\s*([-0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    for key in ("die_width", "die_height", "notch_width", "notch_height"):
        if key not in values:
            raise ReadError(f"{path} gives no {key}")
    return values


def read_abstract(path):
    """PIN shapes by pin, and OBS rectangles by layer, of the one macro."""
    pins = {}
    obstructions = []
    macros = 0
    section = None
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN":
            section, pin, layer = "pin", words[1], None
            pins.setdefault(pin, [])
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if layer is None or len(words) < 5:
                raise ReadError(f"{path}:{number}: unparsed rectangle: {line.strip()}")
            box = tuple(round(float(word), 4) for word in words[1:5])
            if section == "pin":
                pins[pin].append((layer, box))
            else:
                obstructions.append((layer, box))
    if macros != 1:
        raise ReadError(f"{path} holds {macros} macros, not one")
    if not pins:
        raise ReadError(f"{path} has no pins")
    if not obstructions:
        raise ReadError(f"{path} has no obstructions")
    return pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--reference", required=True, help="the earlier release's abstract")
    parser.add_argument("--outline", default="flow/floorplan.cfg")
    parser.add_argument("--band", type=float, default=5.0, help="um on either side of the notch edges")
    arguments = parser.parse_args()

    try:
        outline = read_outline(arguments.outline)
        pins, obstructions = read_abstract(arguments.abstract)
        reference_pins, reference_obstructions = read_abstract(arguments.reference)
    except (OSError, ReadError, ValueError) as error:
        print(f"FAIL abstract check: {error}")
        return 1

    failures = []
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            failures.append(f"pin {name} is missing")
        elif name not in reference_pins:
            failures.append(f"pin {name} is new")
        elif sorted(pins[name]) != sorted(reference_pins[name]):
            failures.append(f"pin {name}: {sorted(pins[name])} against {sorted(reference_pins[name])}")

    # Obstructions that reach into the band along the notch's two edges
    notch_x = outline["die_width"] - outline["notch_width"]
    notch_y = outline["die_height"] - outline["notch_height"]
    band = arguments.band

    def near_notch(box):
        x0, y0, x1, y1 = box
        upright = x1 >= notch_x - band and x0 <= notch_x + band and y1 >= notch_y - band
        lower = y1 >= notch_y - band and y0 <= notch_y + band and x1 >= notch_x - band
        return upright or lower

    near = sorted(entry for entry in obstructions if near_notch(entry[1]))
    reference_near = sorted(entry for entry in reference_obstructions if near_notch(entry[1]))
    for entry in sorted(set(near) ^ set(reference_near)):
        where = "only in the abstract" if entry in near else "only in the reference"
        failures.append(f"notch obstruction {entry[0]} {entry[1]} {where}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL abstract check: {len(failures)} differences from {arguments.reference}")
        return 1
    print(f"PASS abstract check: {len(pins)} pins and {len(near)} notch obstructions "
          f"equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
