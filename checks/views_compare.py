#!/usr/bin/env python3
"""Timing of mpu's hand-off views against the block's whole sign-off run."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
DIRECTIONS = ("input", "output")
CLOCKS = ("clk_core", "ahb_hclk")
CAVEAT = re.compile(r'^\s*comment\s*:\s*".*typical-only.*estimate.*";', re.MULTILINE)


class Missing(Exception):
    pass


def read_results(path, prefix):
    """Figures that one timing session printed, keyed by the words before them."""
    if not path.exists():
        raise Missing(f"{path} is missing")
    figures = {}
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith(prefix + ": "):
            raise Missing(f"unparsed line in {path}: {line}")
        words = line[len(prefix) + 2:].split()
        try:
            kind = words[2]
            if kind in CHECKS and words[3] == "worst":
                figures[tuple(words[:4])] = float(words[4])
            elif kind in CHECKS and words[3] in DIRECTIONS:
                figures[tuple(words[:5])] = (float(words[5]), words[6], words[7])
            elif kind == "reference":
                figures[tuple(words[:4])] = (words[4], float(words[5]), float(words[6]))
            elif kind == "latency":
                figures[tuple(words[:4])] = (float(words[4]), float(words[5]))
            elif kind in ("loaded_nets_without_parasitics", "clock_gate_arcs"):
                figures[tuple(words[:3])] = int(words[3])
            elif kind == "crossing" and words[3] in DIRECTIONS and len(words) == 6:
                figures[tuple(words[:6])] = True
            else:
                raise ValueError(kind)
        except (IndexError, ValueError):
            raise Missing(f"unparsed line in {path}: {line}")
    return figures


def port_clocks(sdc):
    """Port name to (direction, clock) from the written mode SDC."""
    pattern = re.compile(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$")
    ports = {}
    if not sdc.exists():
        raise Missing(f"{sdc} is missing")
    for line in sdc.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            ports[match[3]] = (match[1], match[2])
    if not ports:
        raise Missing(f"no port delays in {sdc}")
    return ports


def signoff_port_slack(tsv, ports, crossings=()):
    """Worst slack in ps of sign-off's rows that start at an input or end at an output.

    Rows of a port path into the other clock domain, which the flat session
    names as crossings, are left out, as the flat and model sessions leave them.
    """
    if not tsv.exists():
        raise Missing(f"{tsv} is missing")
    worst = {}
    rows = 0
    for line in tsv.read_text(errors="replace").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        rows += 1
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise Missing(f"unparsed slack row in {tsv}: {line}")
        check = "setup" if fields[1] == "max" else "hold"
        if (fields[6], fields[5]) in crossings:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise Missing(f"unparsed slack row in {tsv}: {line}")
        for port, direction in ((fields[6], "input"), (fields[5], "output")):
            if ports.get(port, ("", ""))[0] != direction:
                continue
            key = (check, direction, ports[port][1])
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, fields[6], fields[5])
    if not rows:
        raise Missing(f"no slack rows in {tsv}")
    return worst


def figure(figures, key):
    if key not in figures:
        raise Missing(f"no figure {key} in the sign-off report")
    return figures[key] * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--timing", required=True, help="sign-off timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--results", required=True, help="folder of the timing sessions' figures")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--flat-tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--model-tolerance", type=float, default=5.0, help="ps, against sign-off")
    parser.add_argument("--fit-tolerance", type=float, default=2.0, help="ps, against the flat netlist")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    results = Path(arguments.results)
    failures = []

    def judge(difference, tolerance, text):
        if abs(difference) <= tolerance:
            return "ok"
        failures.append(text)
        return "FAIL"

    try:
        figures = json.loads(Path(arguments.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL views timing: sign-off report unreadable: {error}")
        return 1

    flat = {}
    for corner in arguments.corners:
        for mode in MODES:
            try:
                flat.update(read_results(results / f"views_{mode}_{corner}.txt", "views"))
            except Missing as error:
                failures.append(str(error))

    # Netlist, SPEF and mode SDC against sign-off's worst slack
    print(f"Netlist, SPEF and SDC against sign-off (tolerance {arguments.flat_tolerance:g} ps)")
    print(f"{'corner':8} {'mode':6} {'check':6} {'sign-off':>9} {'views':>9} {'diff':>7}")
    for corner in arguments.corners:
        for mode in MODES:
            unannotated = flat.get((mode, corner, "loaded_nets_without_parasitics"))
            if unannotated is None:
                failures.append(f"{mode} {corner}: no count of nets without parasitics")
            elif unannotated:
                failures.append(f"{mode} {corner}: {unannotated} loaded nets without parasitics")
            for check in CHECKS:
                found = flat.get((mode, corner, check, "worst"))
                try:
                    reference = figure(figures, f"{check}_slack_{mode}_{CORNERS[corner]}_ns")
                    if found is None:
                        raise Missing(f"no worst {check} slack of the views for {mode} at {corner}")
                except Missing as error:
                    failures.append(str(error))
                    print(f"{corner:8} {mode:6} {check:6} FAIL {error}")
                    continue
                difference = found - reference
                state = judge(difference, arguments.flat_tolerance,
                              f"{mode} {corner} {check}: views {found:.2f} ps, sign-off {reference:.2f} ps")
                print(f"{corner:8} {mode:6} {check:6} {reference:9.2f} {found:9.2f} {difference:+7.2f} {state}")

    # The view SDCs' reference registers sit at sign-off's mean clock arrival
    print()
    print(f"Reference registers against sign-off's mean clock arrival (tolerance {arguments.flat_tolerance:g} ps)")
    print(f"{'corner':8} {'mode':6} {'clock':9} {'mean':>9} {'early':>9} {'late':>9} {'diff':>7}")
    for corner in arguments.corners:
        for mode in MODES:
            for clock in CLOCKS:
                found = flat.get((mode, corner, "reference", clock))
                try:
                    mean = figure(figures, f"clock_arrival_{clock}_{mode}_{CORNERS[corner]}_ns")
                    if found is None:
                        raise Missing(f"no reference register of {clock} for {mode} at {corner}")
                except Missing as error:
                    failures.append(str(error))
                    print(f"{corner:8} {mode:6} {clock:9} FAIL {error}")
                    continue
                pin, early, late = found
                difference = (early + late) / 2 - mean
                state = judge(difference, arguments.flat_tolerance,
                              f"{mode} {corner} {clock}: reference register {pin} at {(early + late) / 2:.2f} ps, "
                              f"sign-off's mean {mean:.2f} ps")
                print(f"{corner:8} {mode:6} {clock:9} {mean:9.2f} {early:9.2f} {late:9.2f} {difference:+7.2f} {state}")

    # Every model states that its SRAM arcs are an estimate
    print()
    for corner in arguments.corners:
        model = views / f"mpu_{corner}.lib"
        try:
            with model.open(errors="replace") as stream:
                header = "".join(stream.readline() for _ in range(60))
        except OSError as error:
            failures.append(f"model {model} unreadable: {error}")
            print(f"FAIL {model}: unreadable")
            continue
        if CAVEAT.search(header):
            print(f"ok   {model}: SRAM estimate stated in the header")
        else:
            failures.append(f"{model} does not state that its SRAM arcs are an estimate")
            print(f"FAIL {model}: no comment in the header that the SRAM arcs are an estimate")

    # Models in the chip view against the flat netlist and sign-off's port paths
    print()
    print(f"Timing models against the flat netlist (tolerance {arguments.fit_tolerance:g} ps) "
          f"and sign-off's port paths ({arguments.model_tolerance:g} ps)")
    print(f"{'corner':8} {'mode':6} {'clock':9} {'direction':9} {'check':6} {'sign-off':>9} {'views':>9} "
          f"{'model':>9} {'-views':>7} {'-sign-off':>9}")
    for corner in arguments.corners:
        for mode in MODES:
            try:
                ports = port_clocks(views / f"mpu_{mode}.sdc")
                crossings = {(key[4], key[5]) for key in flat if key[:3] == (mode, corner, "crossing")}
                signoff = signoff_port_slack(Path(arguments.timing) / mode / CORNERS[corner] / "sta.tsv", ports,
                                             crossings)
                model = read_results(results / f"model_{mode}_{corner}.txt", "model")
            except Missing as error:
                failures.append(str(error))
                print(f"{corner:8} {mode:6} FAIL {error}")
                continue
            for clock in CLOCKS:
                for direction in DIRECTIONS:
                    for check in CHECKS:
                        group = f"{mode} {corner} {clock} {direction} {check}"
                        reference = signoff.get((check, direction, clock))
                        found = model.get((mode, corner, check, direction, clock))
                        timed = flat.get((mode, corner, check, direction, clock))
                        absent = [name for name, value in (("sign-off", reference), ("model", found),
                                                           ("views", timed)) if value is None]
                        if absent:
                            failures.append(f"{group}: no {' or '.join(absent)} figure")
                            print(f"{corner:8} {mode:6} {clock:9} {direction:9} {check:6} FAIL no {' or '.join(absent)} figure")
                            continue
                        fit = found[0] - timed[0]
                        difference = found[0] - reference[0]
                        states = {
                            judge(fit, arguments.fit_tolerance,
                                  f"{group}: model {found[0]:.2f} ps, flat netlist {timed[0]:.2f} ps "
                                  f"({timed[1]} to {timed[2]})"),
                            judge(difference, arguments.model_tolerance,
                                  f"{group}: model {found[0]:.2f} ps, sign-off {reference[0]:.2f} ps "
                                  f"({reference[1]} to {reference[2]})"),
                        }
                        state = "FAIL" if "FAIL" in states else "ok"
                        print(f"{corner:8} {mode:6} {clock:9} {direction:9} {check:6} {reference[0]:9.2f} "
                              f"{timed[0]:9.2f} {found[0]:9.2f} {fit:+7.2f} {difference:+9.2f} {state}")

    print()
    if failures:
        for failure in failures:
            print(f"fail {failure}")
        print(f"FAIL views timing: {len(failures)} figure(s) out of tolerance or missing")
        return 1
    print("PASS views timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
