#!/usr/bin/env python3
"""Timing model of mpu with the block's derates in its clock-to-output and clock tree arcs."""

import argparse
import re
import sys
from pathlib import Path

EDGE_TYPES = ("rising_edge", "falling_edge")
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECK_TYPES = re.compile(r"(setup|hold|recovery|removal|skew|nochange)_|min_pulse_width$|minimum_period$")
DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


class ModelError(Exception):
    pass


def design_derates(sdc):
    """Early and late factors of the design-wide set_timing_derate lines."""
    factors = {}
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if words[:1] != ["set_timing_derate"] or any(word.startswith("[") for word in words):
            continue
        options = set(words[1:-1])
        sides = options & {"-early", "-late"}
        kinds = options & {"-cell_delay", "-net_delay"}
        if len(sides) != 1 or len(kinds) != 1 or options - sides - kinds:
            raise ModelError(f"{sdc}:{number}: a design-wide derate other than -early or -late "
                             f"with -cell_delay or -net_delay: {line.strip()}")
        factors[(sides.pop()[1:], kinds.pop()[1:])] = float(words[-1])
    derates = {}
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise ModelError(f"{sdc}: no design-wide {side} derate of both cells and nets")
        # One factor scales a whole arc only where cells and wires get the same.
        if cell != net:
            raise ModelError(f"{sdc}: {side} derates of cells ({cell}) and nets ({net}) differ")
        derates[side] = cell
    return derates


def scale_values(text, factor):
    def scale(found):
        value = float(found[0]) * factor
        return f"{value:.3f}".rstrip("0").rstrip(".")
    return NUMBER.sub(scale, text)


def scale_group(lines, factor):
    """The timing group with the values of its delay tables scaled."""
    text = "".join(lines)
    pattern = re.compile(r"(\b(%s)\(\w+\)\s*\{[^{}]*?values\()([^;]*)(\);)" % "|".join(DELAY_TABLES))
    count = 0

    def replace(found):
        nonlocal count
        count += 1
        return found[1] + scale_values(found[3], factor) + found[4]

    text = pattern.sub(replace, text)
    if not count:
        raise ModelError("a delay arc without cell_rise or cell_fall values")
    return text


def first_and_last(lines):
    values = []
    for found in re.finditer(r"\bcell_(rise|fall)\(\w+\)\s*\{[^{}]*?values\(([^;]*)\);", "".join(lines)):
        numbers = [float(match[0]) for match in NUMBER.finditer(found[2])]
        values.append((numbers[0], numbers[-1]))
    return values


def groups(lines):
    """Pin name, and the start and end line of each timing group in it."""
    pin = None
    start = None
    depth = 0
    for index, line in enumerate(lines):
        found = re.match(r"\s*pin\(\"?([^\")]+)\"?\)\s*\{", line)
        if found and start is None:
            pin = found[1]
        if start is None and re.match(r"\s*timing\(\)\s*\{", line):
            start = index
            depth = 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                yield pin, start, index + 1
                start = None
    if start is not None:
        raise ModelError("a timing group that never closes")


def derate_model(text, derates):
    lines = text.splitlines(keepends=True)
    edges = {}
    trees = 0
    for pin, start, end in list(groups(lines)):
        group = lines[start:end]
        body = "".join(group)
        kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", body)
        kind = kind[1] if kind else "combinational"
        if kind in EDGE_TYPES:
            # The writer gives each clocked output an early and a late arc, the
            # early one marked by its sdf_cond, and derates neither.
            side = "early" if re.search(r"\bsdf_cond\s*:", body) else "late"
            related = re.search(r"\brelated_pin\s*:\s*\"([^\"]+)\"", body)
            key = (pin, related[1] if related else "", kind)
            if side in edges.setdefault(key, {}):
                raise ModelError(f"{pin}: two {side} {kind} arcs from {key[1]}")
            edges[key][side] = first_and_last(group)
        elif kind in TREE_TYPES:
            side = TREE_TYPES[kind]
            trees += 1
        elif CHECK_TYPES.search(kind):
            continue
        else:
            raise ModelError(f"{pin}: a {kind} arc, which the block's derates cannot be assigned to")
        lines[start:end] = [scale_group(group, derates[side])] + [""] * (end - start - 1)
    for (pin, related, kind), sides in edges.items():
        if set(sides) != {"early", "late"}:
            raise ModelError(f"{pin}: {kind} from {related} has no {'late' if 'early' in sides else 'early'} arc")
        for early, late in zip(sides["early"], sides["late"]):
            if early[0] > late[0] or early[1] > late[1]:
                raise ModelError(f"{pin}: the early {kind} arc from {related} is slower than the late one")
    if not edges:
        raise ModelError("no clock-to-output arc")
    return "".join(lines), len(edges), trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, type=Path, help="model as the views session wrote it")
    parser.add_argument("--sdc", required=True, type=Path, help="constraints with the design-wide derates")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    try:
        derates = design_derates(arguments.sdc)
        text, outputs, trees = derate_model(arguments.model.read_text(), derates)
        note = (f"/* Every arc carries the block's own derates ({derates['early']:g} early, {derates['late']:g} late), "
                f"so the chip applies none to this cell. */\n")
        text, count = re.subn(r"(\n\s*comment\s*:[^\n]*\n)", lambda found: found[1] + "  " + note, text, count=1)
        if not count:
            raise ModelError("no comment attribute in the library header")
    except (ModelError, OSError, ValueError) as error:
        print(f"model_derate: {arguments.model}: {error}", file=sys.stderr)
        return 1
    partial = arguments.output.with_name(arguments.output.name + ".part")
    partial.write_text(text)
    partial.replace(arguments.output)
    print(f"model_derate: {arguments.output}: {outputs} clock-to-output arc pairs and {trees} clock tree arcs "
          f"scaled by {derates['early']:g} early and {derates['late']:g} late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
