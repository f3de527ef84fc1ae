#!/usr/bin/env python3
"""Idle over full-load standard-cell power, from the power reports of the two windows."""

import argparse
import re
import sys

LIMIT = 0.15
MIN_ANNOTATED = 0.95
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
POWER_GROUPS = CELL_GROUPS + ("Macro", "Pad")
KINDS = ("clock_network", "registers", "combinational")


class Failure(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read the figures: {error}")
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} ([-\d.]+)\s*$", text, re.M)
        if len(found) != 1:
            raise Failure(f"{path}: FIGURE {name} found {len(found)} times")
        figures[name] = float(found[0])
    for window in ("load", "idle"):
        if figures[f"{window}_end_ns"] <= figures[f"{window}_start_ns"]:
            raise Failure(f"{path}: the {window} window ends before it starts")
    return figures


def sections(path):
    """Split a report into its sections, keyed by their title line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the report: {error}")
    parts = {"head": []}
    current = "head"
    for line in lines:
        if line in ("Annotation", "Power", "Branches", "Ungated registers", "Groups", "Highest"):
            current = line
            parts[current] = []
        else:
            parts[current].append(line)
    return parts


def need(parts, name, path):
    if name not in parts or not any(line.strip() for line in parts[name]):
        raise Failure(f"{path}: no {name} section")
    return parts[name]


def read_report(path):
    parts = sections(path)
    report = {"path": path}

    durations = [line.split()[1] for line in parts["head"] if line.startswith("duration_ns ")]
    if len(durations) != 1:
        raise Failure(f"{path}: no duration_ns line")
    report["duration_ns"] = float(durations[0])

    pins = {}
    for line in need(parts, "Annotation", path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            raise Failure(f"{path}: cannot parse annotation line '{line}'")
        pins[fields[0]] = int(fields[1])
    if "unannotated" not in pins or sum(pins.values()) == 0:
        raise Failure(f"{path}: no pin counts in the Annotation section")
    report["annotated"] = 1 - pins["unannotated"] / sum(pins.values())
    report["pins"] = sum(pins.values())

    power = {}
    number = r"([-+\d.eE]+)"
    for line in need(parts, "Power", path):
        match = re.match(rf"^(\w+)\s+{number}\s+{number}\s+{number}\s+{number}\s+[\d.]+%$", line)
        if match:
            power[match.group(1)] = [float(value) for value in match.groups()[1:]]
    for group in POWER_GROUPS + ("Total",):
        if group not in power:
            raise Failure(f"{path}: no {group} line in the Power section")
    listed = sum(power[group][3] for group in POWER_GROUPS)
    if abs(listed - power["Total"][3]) > 0.001 * power["Total"][3] + 1e-9:
        raise Failure(f"{path}: the power groups add up to {listed:.4e} W, not the total {power['Total'][3]:.4e} W")
    report["power"] = power
    report["cells"] = sum(power[group][3] for group in CELL_GROUPS)

    kinds = {}
    for line in need(parts, "Groups", path):
        fields = line.split()
        if fields and fields[0] in KINDS:
            if len(fields) != 6:
                raise Failure(f"{path}: cannot parse group line '{line}'")
            kinds[fields[0]] = float(fields[5])
    for kind in KINDS:
        if kind not in kinds:
            raise Failure(f"{path}: no {kind} line in the Groups section")
    if abs(sum(kinds.values()) - report["cells"]) > 0.01 * report["cells"] + 1e-9:
        raise Failure(f"{path}: the Groups section adds up to {sum(kinds.values()):.4e} W, "
                      f"the Power section to {report['cells']:.4e} W of standard cells")
    report["kinds"] = kinds

    # Gate toggle rates are for the reader only, so a report without them still counts.
    report["gates"] = {}
    for line in parts.get("Branches", []):
        fields = line.split()
        if len(fields) == 7 and re.fullmatch(r"[\d.]+", fields[4]):
            report["gates"][fields[0]] = float(fields[4])
    return report


def check_window(report, figures, window):
    length = figures[f"{window}_end_ns"] - figures[f"{window}_start_ns"]
    # The figures are printed to 0.1 ns, and the count ends on the last time step
    # that ran inside the window, so a few tens of ps either way are expected.
    if abs(report["duration_ns"] - length) > 1.0:
        raise Failure(f"{report['path']}: activity covers {report['duration_ns']:.1f} ns, "
                      f"the {window} window {length:.1f} ns")
    if report["annotated"] < MIN_ANNOTATED:
        raise Failure(f"{report['path']}: only {100 * report['annotated']:.1f}% of "
                      f"{report['pins']} pins have activity from the simulation")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, action="append",
                        help="simulation log with the FIGURE lines; every log given must agree")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("load", help="power report of the full-load window")
    parser.add_argument("idle", help="power report of the idle window")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures[0])
        for path in args.figures[1:]:
            if read_figures(path) != figures:
                raise Failure(f"the windows of {path} differ from those of {args.figures[0]}")
        reports = {"load": read_report(args.load), "idle": read_report(args.idle)}
        for window, report in reports.items():
            check_window(report, figures, window)
    except Failure as failure:
        print(f"idle ratio: FAIL {failure}")
        return 1

    print(f"{'window':6} {'from_ns':>9} {'to_ns':>9} {'annotated':>9} "
          + " ".join(f"{kind + '_mW':>16}" for kind in KINDS)
          + f" {'cells_mW':>9} {'macros_mW':>9}")
    for window, report in reports.items():
        print(f"{window:6} {figures[window + '_start_ns']:9.1f} {figures[window + '_end_ns']:9.1f} "
              f"{100 * report['annotated']:8.1f}% "
              + " ".join(f"{1e3 * report['kinds'][kind]:16.3f}" for kind in KINDS)
              + f" {1e3 * report['cells']:9.3f} {1e3 * report['power']['Macro'][3]:9.3f}")

    gates = reports["idle"]["gates"]
    if gates:
        open_gates = sorted(name for name, rate in gates.items() if rate > 0)
        print(f"idle: {len(gates) - len(open_gates)} of {len(gates)} branch gates closed"
              + (f", open: {' '.join(open_gates)}" if open_gates else ""))

    if reports["load"]["cells"] <= 0:
        print("idle ratio: FAIL no standard-cell power under full load")
        return 1
    ratio = reports["idle"]["cells"] / reports["load"]["cells"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle ratio: {verdict} {100 * ratio:.2f}% of full load (limit {100 * args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
