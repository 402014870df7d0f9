#!/usr/bin/env python3
"""Copies of a final layout's log and reports with one fault each, for make flow-gate-case."""
import argparse
import re
import shutil
from pathlib import Path

FILES = ["logs/6_final.log", "6_final_drc.rpt", "6_final_antennas.rpt", "6_final_limits.txt"]
MARKER = """violation type: Short
\tsrcs: net1 net2
\tbbox = ( 10.0, 20.0 ) - ( 10.1, 20.02 ) on Layer M3
"""


def copy_build(source, target):
    for name in FILES:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source / name, target / name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = Path(arguments.build)
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)

    for case in ("sound", "drc_marker", "negative_setup", "listed_setup", "missing_figure", "missing_report"):
        copy_build(source, out / case)
    (out / "pending").write_text("")
    (out / "listed_pending").write_text("flow_slow_setup_slack_ps  a listed miss for the case\n")

    with open(out / "drc_marker" / "6_final_drc.rpt", "a") as report:
        report.write(MARKER)

    for case in ("negative_setup", "listed_setup"):
        log = out / case / "logs/6_final.log"
        text, count = re.subn(r"^final: slow setup slack -?[0-9.]+ ps", "final: slow setup slack -3.0 ps",
                              log.read_text(), flags=re.M)
        if count != 1:
            raise SystemExit(f"make_cases: {count} slow setup lines in {log}")
        log.write_text(text)

    log = out / "missing_figure" / "logs/6_final.log"
    lines = log.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("final: fast hold slack")]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"make_cases: no single fast hold line in {log}")
    log.write_text("".join(kept))

    (out / "missing_report" / "6_final_antennas.rpt").unlink()


if __name__ == "__main__":
    main()
