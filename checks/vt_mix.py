#!/usr/bin/env python3
"""Share of SLVT cells in an mpu netlist or DEF."""

import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(\w+)$")

# Taps, fill and decap carry no logic, and a filled layout holds many of them,
# so they are left out of the count to avoid diluting the SLVT share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*)?\(")


class ReadError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_cells(path):
    cells = []
    declared = None
    inside = False
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ReadError(f"unparsed component line: {line.strip()}")
                cells.append(words[2])
    if declared is None:
        raise ReadError("no COMPONENTS section")
    if inside:
        raise ReadError("COMPONENTS section does not end")
    if len(cells) != declared:
        raise ReadError(f"COMPONENTS declares {declared} instances, {len(cells)} found")
    return cells


def verilog_cells(path):
    cells = []
    modules = 0
    with open_text(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module"):
                modules += 1
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                cells.append(match.group(1))
    if modules != 1:
        raise ReadError(f"expected one flat module, found {modules}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.layout):
            cells = def_cells(args.layout)
        elif re.search(r"\.s?v(\.gz)?$", args.layout):
            cells = verilog_cells(args.layout)
        else:
            raise ReadError("not a .v or .def file")
    except (OSError, ValueError, ReadError) as error:
        print(f"VT MIX FAIL: cannot read {args.layout}: {error}")
        return 1

    # Counts by flavour
    counts = Counter()
    unknown = Counter()
    for cell in cells:
        if PHYSICAL_ONLY.match(cell):
            counts["physical"] += 1
            continue
        match = CELL_SUFFIX.search(cell)
        if match is None:
            counts["other"] += 1
        elif match.group(1) in FLAVOURS:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] += 1

    if unknown:
        names = ", ".join(sorted(unknown)[:5])
        print(f"VT MIX FAIL: {sum(unknown.values())} cells of no known flavour, such as {names}")
        return 1
    total = sum(counts[name] for name in ("LVT", "RVT", "SLVT", "other"))
    if total == 0:
        print(f"VT MIX FAIL: no cell instances in {args.layout}")
        return 1

    print(f"{'flavour':<10}{'instances':>10}{'share':>9}")
    for name in ("LVT", "RVT", "SLVT", "other"):
        print(f"{name:<10}{counts[name]:>10}{100.0 * counts[name] / total:>8.2f}%")
    print(f"{'total':<10}{total:>10}")
    if counts["physical"]:
        print(f"not counted: {counts['physical']} tap, fill and decap cells")

    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"VT MIX FAIL: SLVT is {share:.2f}% of {total} instances, above {args.limit:g}%")
        return 1
    print(f"VT MIX PASS: SLVT is {share:.2f}% of {total} instances, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
