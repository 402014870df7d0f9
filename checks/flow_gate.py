#!/usr/bin/env python3
"""Hold the flow's final layout to what the landing rules allow.

Reads the final stage's log and reports and fails on negative setup or hold
slack, router DRC markers, antenna violations or slew, capacitance and fanout
violators, unless signoff/pending lists the figure under its own key.
"""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/mpu")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log", help="layout log with the final slacks; default BUILD/logs/6_final.log")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    listed = pending_keys(Path(arguments.pending))

    log = Path(arguments.log) if arguments.log else build / "logs" / "6_final.log"
    drc = build / "6_final_drc.rpt"
    antennas = build / "6_final_antennas.rpt"
    limits = build / "6_final_limits.txt"
    for path in (log, drc, antennas, limits):
        if not path.exists():
            print(f"FAIL flow gate: {path} is missing")
            return 1

    figures = {}
    pattern = re.compile(r"^final: (slow|fast) (setup|hold) slack (-?[0-9.]+) ps")
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            figures[f"flow_{match[1]}_{match[2]}_slack_ps"] = float(match[3])
    expected = [f"flow_{corner}_{check}_slack_ps" for corner in ("slow", "fast") for check in ("setup", "hold")]
    missing = [key for key in expected if key not in figures]
    if missing:
        print(f"FAIL flow gate: no figure for {', '.join(missing)} in {log}")
        return 1

    figures["flow_router_violations"] = drc.read_text(errors="replace").count("violation type:")
    antenna_text = antennas.read_text(errors="replace")
    figures["flow_antenna_violations"] = len(re.findall(r"\*\*\s*ERROR|VIOLATED", antenna_text))
    limit_text = limits.read_text(errors="replace")
    figures["flow_limit_violations"] = len(re.findall(r"\(VIOLATED\)|VIOLATED", limit_text))

    failures = 0
    for key, value in figures.items():
        bad = value < 0 if key.endswith("_ps") else value > 0
        state = "ok"
        if bad:
            state = "listed in pending" if key in listed else "FAIL"
            failures += state == "FAIL"
        print(f"{key} = {value:g} ({state})")
    if failures:
        print(f"FAIL flow gate: {failures} figure(s) out of bounds and not listed")
        return 1
    print("PASS flow gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
