#!/usr/bin/env python3
"""A sign-off power run whose instance table stops in the middle of a line."""

import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: cut_run.py SIGNOFF_RUN OUTPUT")
run = Path(sys.argv[1])
output = Path(sys.argv[2])
table = run / "power" / "instances.tsv"
for path in (table, run / "report.json", run / "activity" / "activity.tcl"):
    if not path.is_file():
        sys.exit(f"cut_run: {path} is missing")

if output.exists():
    shutil.rmtree(output)
(output / "power").mkdir(parents=True)
(output / "activity").mkdir()
shutil.copy(run / "report.json", output / "report.json")
(output / "activity" / "activity.tcl").symlink_to((run / "activity" / "activity.tcl").resolve())

# Cut halfway, inside a line, as a run stopped while writing would leave it
text = table.read_text()
cut = text.index("\t", text.index("\n", len(text) // 2) + 1) + 3
(output / "power" / "instances.tsv").write_text(text[:cut])
print(f"cut_run: {output} stops in line {text[:cut].count(chr(10)) + 1} of {text.count(chr(10))}")
