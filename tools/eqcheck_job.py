#!/usr/bin/env python3
"""Lay out an eqcheck run: the netlist copy, the stages and the job file."""

import argparse
import os
import re
import shutil
import sys

# Findings of gatesyn ref under which an x of the reference is a free choice
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="run folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of synthesize -stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--memory", type=int, default=12, help="GB")
    return parser.parse_args()


def strip_ports(text, top, ports):
    """Turn output ports of the top into wires, so the netlist matches the reference."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: no port {', '.join(missing)} on {top}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1) :]

    # The declaration stays as a wire, because the netlist still drives it.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration for {port}")
    return text


def read_findings(path):
    kinds = set()
    if os.path.exists(path):
        with open(path) as findings:
            for line in findings:
                words = line.split()
                if words and not line.startswith("#"):
                    kinds.add(words[0])
    return kinds


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    arguments = parse_arguments()
    work = arguments.work
    if os.path.realpath(work) != os.path.abspath(work):
        sys.exit(f"eqcheck_job: {work} passes through a symbolic link; give its real path")
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    # Netlist without the ports that the reference lacks
    with open(arguments.netlist) as source:
        text = source.read()
    if arguments.remove_port:
        text = strip_ports(text, arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)

    # Stages, copied because eqcheck takes no path through a link
    hints = []
    if arguments.stages:
        if not os.path.isfile(os.path.join(arguments.stages, "hints.lec")):
            sys.exit(f"eqcheck_job: {arguments.stages} holds no hints.lec; synthesize with -stages")
        stages = os.path.join(inputs, "stages")
        shutil.rmtree(stages, ignore_errors=True)
        shutil.copytree(arguments.stages, stages, symlinks=False)
        hints = ["in/stages"]

    findings = read_findings(os.path.join(inputs, "reference.findings"))
    open_values = sorted(findings & DONT_CARE_KINDS)
    if open_values:
        print(f"eqcheck_job: the reference leaves values open ({', '.join(open_values)}), so golden_x is dont_care")

    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # The control rule is off with several clocks, so glitches and crossings are not checked here.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
