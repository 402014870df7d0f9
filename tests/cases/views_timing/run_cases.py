#!/usr/bin/env python3
"""Bad inputs that checks/views_compare.py must refuse, made from a good run."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COMPARE = Path(__file__).resolve().parents[3] / "checks" / "views_compare.py"


def copy_results(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("*.txt"):
        shutil.copy(path, target / path.name)


def link_views(source, target, skip=()):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        if path.name not in skip and not (target / path.name).exists():
            (target / path.name).symlink_to(path.resolve())


def compare(report, timing, views, results, corner):
    command = [sys.executable, str(COMPARE), "--report", str(report), "--timing", str(timing),
               "--views", str(views), "--results", str(results), "--corners", corner]
    run = subprocess.run(command, capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--results", required=True, help="figures of the good run")
    parser.add_argument("--cases", required=True,
                        help="folder for the cases; wrong_corner/ and no_output_derate/ hold their model runs")
    arguments = parser.parse_args()
    report = Path(arguments.report)
    views = Path(arguments.views)
    good = Path(arguments.results)
    cases = Path(arguments.cases)

    # Each case: corner compared, what the comparison must say, and how the input is spoiled
    def timed_model(folder):
        # Another model in the slow sessions, timed by the Makefile beforehand
        runs = sorted(folder.glob("model_*_slow.txt"))
        if len(runs) != 2:
            raise FileNotFoundError(f"{folder} lacks the two slow sessions of its model")
        saved = {path.name: path.read_text() for path in runs}
        copy_results(good, folder)
        for name, text in saved.items():
            (folder / name).write_text(text)
        return report, views

    def shifted_figure(folder):
        copy_results(good, folder)
        data = json.loads(report.read_text())
        data["figures"]["hold_slack_func_FF_ns"] += 0.005
        (folder / "report.json").write_text(json.dumps(data))
        return folder / "report.json", views

    def missing_figure(folder):
        copy_results(good, folder)
        data = json.loads(report.read_text())
        del data["figures"]["clock_arrival_ahb_hclk_shift_TT_ns"]
        (folder / "report.json").write_text(json.dumps(data))
        return folder / "report.json", views

    def no_caveat(folder):
        copy_results(good, folder)
        link_views(views, folder / "views", skip=("mpu_slow.lib",))
        text = (views / "mpu_slow.lib").read_text()
        start = text.index("comment :")
        end = text.index("\n", start)
        (folder / "views" / "mpu_slow.lib").write_text(text[:start] + 'comment : "";' + text[end:])
        return report, folder / "views"

    def unparsed_line(folder):
        copy_results(good, folder)
        path = folder / "model_shift_fast.txt"
        lines = path.read_text().splitlines()
        lines[-1] = lines[-1].replace("model: shift fast", "model: shift fast slack")
        path.write_text("\n".join(lines) + "\n")
        return report, views

    def missing_session(folder):
        copy_results(good, folder)
        (folder / "views_shift_typical.txt").unlink()
        return report, views

    table = [
        ("wrong_corner", "slow", "ps, flat netlist", timed_model),
        ("no_output_derate", "slow", "clk_core output setup: model", timed_model),
        ("shifted_figure", "fast", "func fast hold: views", shifted_figure),
        ("missing_figure", "typical", "no figure clock_arrival_ahb_hclk_shift_TT_ns", missing_figure),
        ("no_caveat", "slow", "mpu_slow.lib does not state", no_caveat),
        ("unparsed_line", "fast", "unparsed line", unparsed_line),
        ("missing_session", "typical", "views_shift_typical.txt is missing", missing_session),
    ]

    refused = 0
    for name, corner, expected, spoil in table:
        folder = cases / name
        if spoil is not timed_model and folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True, exist_ok=True)
        try:
            case_report, case_views = spoil(folder)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name}: the case could not be made: {error}")
            continue
        base_code, base_output = compare(report, arguments.timing, views, good, corner)
        code, output = compare(case_report, arguments.timing, case_views, folder, corner)
        (folder / "compare.txt").write_text(output)
        if base_code not in (0, 1):
            print(f"FAIL {name}: the comparison of the good run crashed:\n{base_output[-2000:]}")
        elif expected in base_output:
            print(f"FAIL {name}: the good run already says '{expected}', so the case proves nothing")
        elif code != 1 or expected not in output:
            print(f"FAIL {name}: exit {code}, and '{expected}' is {'' if expected in output else 'not '}in the output")
        else:
            refused += 1
            lines = [line for line in output.splitlines() if expected in line and line.startswith("fail ")]
            print(f"PASS {name}: {lines[0] if lines else expected}")
    print(f"{refused} passed, {len(table) - refused} failed")
    return 0 if refused == len(table) else 1


if __name__ == "__main__":
    sys.exit(main())
