#!/usr/bin/env python3
"""Read back the hand-off views of the block as a chip integrator would."""
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

DIE = (164.646, 244.89)
EPSILON = 0.0005
CELL = "windermere"

# Pin edges of the floorplan
WEST = ["spec_in_*", "spec_out_*", "ks_in_*", "ks_out_*"]
NORTH = ["ahb_*", "clk", "hclk", "rst_n", "hresetn", "irq", "scan_*", "test_mode"]
KEYSTONE_TOP = 60.0
BLOCK_LAYERS = [f"M{level}" for level in range(1, 8)]
SOC_LAYERS = ["M8", "M9"]

# Port groups of the functional constraints: clock, period, budget outside (ps), load (fF)
STREAM_INPUTS = ["spec_in_tdata*", "spec_in_tvalid", "spec_in_tlast", "spec_in_tuser", "spec_out_tready",
                 "ks_in_tdata*", "ks_in_tvalid", "ks_in_tlast", "ks_in_tuser", "ks_out_tready"]
STREAM_OUTPUTS = ["spec_in_tready", "spec_out_tdata*", "spec_out_tvalid", "spec_out_tlast", "spec_out_tuser",
                  "ks_in_tready", "ks_out_tdata*", "ks_out_tvalid", "ks_out_tlast", "ks_out_tuser"]
AHB_INPUTS = ["ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hwdata*", "ahb_hready",
              "hresetn"]
AHB_OUTPUTS = ["ahb_hreadyout", "ahb_hrdata*", "ahb_hresp", "irq"]
GROUPS = {
    "stream in": ("input", STREAM_INPUTS, "clk", 709, 280, None),
    "stream out": ("output", STREAM_OUTPUTS, "clk", 709, 280, 4),
    "AHB-Lite in": ("input", AHB_INPUTS, "hclk", 2500, 1250, None),
    "AHB-Lite out": ("output", AHB_OUTPUTS, "hclk", 2500, 1250, 5),
}

# Least margins, the clock uncertainty the block was closed with
SETUP_UNCERTAINTY = 25
HOLD_UNCERTAINTY = 8
DRIVER = "BUFx2_ASAP7_75t_R"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def area(rects):
    """Area of the union of rectangles."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    inside = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if inside is None:
            if keyword == "MACRO" and words[1] == CELL:
                inside = "macro"
            continue
        if inside == "macro":
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
                inside = "pin"
            elif keyword == "OBS":
                inside = "obs"
            elif keyword == "END" and words[1:] == [CELL]:
                return macro
            elif keyword not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise ValueError(f"line {number}: {line.strip()}")
        elif inside == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif keyword == "END" and len(words) > 1:
                inside = "macro"
            elif keyword not in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                raise ValueError(f"line {number}: {line.strip()}")
        elif inside == "obs":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obs"].setdefault(layer, []).append(tuple(map(float, words[1:5])))
            elif keyword == "END":
                inside = "macro"
            else:
                raise ValueError(f"line {number}: {line.strip()}")
    raise ValueError(f"no complete MACRO {CELL}")


def edges(rect, width, height):
    x1, y1, x2, y2 = rect
    found = set()
    if abs(x1) < EPSILON:
        found.add("west")
    if abs(x2 - width) < EPSILON:
        found.add("east")
    if abs(y1) < EPSILON:
        found.add("south")
    if abs(y2 - height) < EPSILON:
        found.add("north")
    return found


def check_lef(path):
    failures = []
    macro = read_lef(path)
    if macro["size"] is None or any(abs(a - b) > EPSILON for a, b in zip(macro["size"], DIE)):
        failures.append(f"SIZE is {macro['size']}, the die is {DIE[0]} x {DIE[1]} um")
    width, height = DIE

    signals = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        expected = "west" if matches(name, WEST) else "north" if matches(name, NORTH) else None
        if expected is None:
            failures.append(f"{name} is no port of the specification")
            continue
        if not pin["rects"]:
            failures.append(f"{name} has no shape")
            continue
        found = set()
        for layer, *rect in pin["rects"]:
            found |= edges(rect, width, height) or {"inside"}
        if found != {expected}:
            failures.append(f"{name} is on the {', '.join(sorted(found))} edge, expected {expected}")
        elif expected == "west":
            low = min(rect[2] for rect in pin["rects"])
            high = max(rect[4] for rect in pin["rects"])
            if name.startswith("ks_") and high > KEYSTONE_TOP + EPSILON:
                failures.append(f"{name} reaches y = {high} um, above the keystone ports' {KEYSTONE_TOP} um")
            if name.startswith("spec_") and low < KEYSTONE_TOP - EPSILON:
                failures.append(f"{name} starts at y = {low} um, below the spectral ports' {KEYSTONE_TOP} um")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        if pin is None or pin["use"] != use or not pin["rects"]:
            failures.append(f"supply pin {supply} (USE {use}) is missing or has no shape")

    die = width * height
    for layer in BLOCK_LAYERS:
        rects = [(max(0, r[0]), max(0, r[1]), min(width, r[2]), min(height, r[3])) for r in macro["obs"].get(layer, [])]
        covered = area(rects) if rects else 0.0
        if covered < die - EPSILON:
            failures.append(f"obstruction on {layer} covers {100 * covered / die:.1f}% of the die")

    # The SoC routes and meets the supply straps on the upper layers, so obstructions there
    # may only sit under the supply pins.
    for layer in SOC_LAYERS:
        obstruction = macro["obs"].get(layer, [])
        if not obstruction:
            continue
        supply = [tuple(rect[1:]) for name in ("VDD", "VSS") for rect in macro["pins"].get(name, {"rects": []})["rects"]
                  if rect[0] == layer]
        beyond = area(obstruction + supply) - area(supply)
        if beyond > EPSILON:
            failures.append(f"obstruction on {layer} covers {100 * beyond / die:.1f}% of the die beyond the supply pins")

    summary = f"{signals} signal pins, SIZE {macro['size'][0]} x {macro['size'][1]}" if macro["size"] else ""
    return failures, summary, macro


# GDS

def check_gds(view, layout_gds, report):
    failures = []
    digest = sha256(view)
    layout_digest = sha256(layout_gds)
    if digest != layout_digest:
        failures.append(f"{view} differs from {layout_gds}")
    recorded = {path: value for path, value in json.load(open(report))["inputs"].items() if path.endswith(".gds")}
    if len(recorded) != 1:
        failures.append(f"sign-off's report records {len(recorded)} GDS files, expected one")
    for path, value in recorded.items():
        if value != digest:
            failures.append(f"sign-off judged {path} with sha256 {value[:16]}, the view has {digest[:16]}")
    summary = f"sha256 {digest[:16]}, layout {layout_digest[:16]}, sign-off " + \
        ", ".join(f"{path} {value[:16]}" for path, value in recorded.items())
    return failures, summary


# Timing model

def model_pins(path):
    text = open(path).read()
    starts = [(match.start(), match[1]) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    pins = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        block = text[start:end]
        direction = re.search(r"direction : (\w+)", block)
        arcs = {}
        for timing in re.split(r"\btiming\(\)", block)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+)", timing)
            rise = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([-\d.]+)', timing)
            if kind:
                arcs[(related[1] if related else name, kind[1])] = float(rise[1]) if rise else None
        pins[name] = {"direction": direction[1] if direction else None, "arcs": arcs}
    return pins


def write_top(pins, path):
    buses = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        width, direction = buses.get(base, (None, pin["direction"]))
        if index is not None:
            width = max(width or 0, index + 1)
        buses[base] = (width, direction)
    lines = [f"module views_top ({', '.join(sorted(buses))});"]
    for base, (width, direction) in sorted(buses.items()):
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {CELL} u_block ({connections});", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def write_constraints(path):
    lines = [
        f"create_clock -name clk -period {GROUPS['stream in'][3]} [get_ports clk]",
        "create_clock -name hclk -period 2500 [get_ports hclk]",
        "set_propagated_clock [all_clocks]",
        "set_clock_groups -asynchronous -group clk -group hclk",
    ]
    for group, (direction, patterns, clock, period, budget, load) in GROUPS.items():
        ports = f"[get_ports {{{' '.join(patterns)}}}]"
        kind = "input" if direction == "input" else "output"
        lines.append(f"set_{kind}_delay -clock {clock} -max {budget} {ports}")
        lines.append(f"set_{kind}_delay -clock {clock} -min 0 {ports}")
        if direction == "output":
            lines.append(f"set_load {load} {ports}")
    lines.append(f"set_driving_cell -lib_cell {DRIVER} -pin Y [all_inputs]")
    open(path, "w").write("\n".join(lines) + "\n")


def run_timer(script, environment, log):
    command = shlex.split(os.environ["VIEWS_TIMER"]) + [script]
    with open(log, "w") as output:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def check_model(path, corner, work, script, unloaded, report):
    failures = []
    pins = model_pins(path)
    top = os.path.join(work, f"top_{corner}.v")
    constraints = os.path.join(work, f"top_{corner}.sdc")
    table = os.path.join(work, f"model_{corner}.tsv")
    log = os.path.join(work, f"model_{corner}.log")
    write_top(pins, top)
    write_constraints(constraints)
    status = run_timer(script, {"VIEWS_CHECK": "model", "VIEWS_CORNER": corner, "VIEWS_MODEL": path,
                                "VIEWS_TOP": top, "VIEWS_SDC": constraints, "VIEWS_FIGURES": table}, log)
    if status:
        return [f"the timing tool ended with {status} on the model, see {log}"], [], {}

    insertion = {}
    for clock in ("clk", "hclk"):
        arcs = pins.get(clock, {"arcs": {}})["arcs"]
        low = arcs.get((clock, "min_clock_tree_path"))
        high = arcs.get((clock, "max_clock_tree_path"))
        if low is None or high is None:
            failures.append(f"the model gives no clock insertion delay for {clock}")
        insertion[clock] = (low, high)

    figures = json.load(open(report))["figures"]
    arrival = {}
    for clock in ("clk", "hclk"):
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key not in figures:
            failures.append(f"sign-off's report gives no {key}")
            continue
        arrival[clock] = 1000 * float(figures[key])

    slacks = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            failures.append(f"unparsed line in {table}: {line.strip()}")
            continue
        slacks[fields[0]] = (number(fields[2]), number(fields[3]))

    # The figures count from the clock edge at the block's clock pin. The SoC's flop at the
    # far end is clocked later by the block's mean register arrival, to which its tree is
    # balanced, so the inputs lose that time and the outputs gain it.
    rows = []
    for group, (direction, patterns, clock, period, budget, load) in GROUPS.items():
        if clock not in arrival:
            continue
        balance = arrival[clock]
        kind = "setup_rising" if direction == "input" else "rising_edge"
        worst = worst_hold = None
        counted = 0
        for name in sorted(pins):
            if pins[name]["direction"] != direction or not matches(name, patterns):
                continue
            if (clock, kind) not in pins[name]["arcs"]:
                if name not in unloaded:
                    failures.append(f"{name} has no {kind} arc to {clock} in the model, "
                                    f"yet the netlist connects it")
                continue
            setup_slack, hold_slack = slacks.get(name, (None, None))
            if setup_slack is None or hold_slack is None:
                failures.append(f"no timed path at {name}")
                continue
            counted += 1
            figure = period - budget - setup_slack
            if direction == "input":
                margin = setup_slack - balance
                hold = -hold_slack
                hold_margin = balance - hold
            else:
                margin = setup_slack + balance
                hold = hold_slack
                hold_margin = hold - balance
            if worst is None or margin < worst[2]:
                worst = (name, figure, margin)
            if worst_hold is None or hold_margin < worst_hold[1]:
                worst_hold = (hold, hold_margin)
            if margin < SETUP_UNCERTAINTY:
                failures.append(f"{name} misses its {budget} ps budget, margin {margin:.1f} ps "
                                f"(needs {SETUP_UNCERTAINTY})")
            if hold_margin < HOLD_UNCERTAINTY:
                failures.append(f"{name} misses hold, margin {hold_margin:.1f} ps (needs {HOLD_UNCERTAINTY})")
        if worst is None:
            failures.append(f"no port of the group {group} is timed")
            continue
        rows.append((corner, group, counted, worst[0], worst[1], budget, balance, period, worst[2], *worst_hold))
    return failures, rows, insertion


# Netlist

def check_netlist(path, layout_netlist, work, script, lef_pins, model):
    failures = []
    if sha256(path) != sha256(layout_netlist):
        failures.append(f"{path} differs from {layout_netlist}")
    table = os.path.join(work, "netlist.tsv")
    log = os.path.join(work, "netlist.log")
    status = run_timer(script, {"VIEWS_CHECK": "netlist", "VIEWS_CORNER": "SS", "VIEWS_NETLIST": path,
                                "VIEWS_FIGURES": table}, log)
    if status:
        return [f"the timing tool ended with {status} on the netlist, see {log}"], "", set()
    instances = None
    unresolved = []
    ports = {}
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "unresolved" and len(fields) == 3:
            unresolved.append(f"{fields[1]} ({fields[2]})")
        elif fields[0] == "instances" and len(fields) == 2:
            instances = int(fields[1])
        elif fields[0] == "port" and len(fields) == 4:
            ports[fields[1]] = (fields[2], int(fields[3]))
        else:
            failures.append(f"unparsed line in {table}: {line.strip()}")
    if not instances:
        failures.append("the netlist links no instance")
    if unresolved:
        failures.append(f"{len(unresolved)} unresolved instances, first {', '.join(unresolved[:5])}")
    for name, other in (("LEF", lef_pins), ("model", model)):
        if other is not None and set(ports) != set(other):
            missing = sorted(set(other) - set(ports))[:5]
            extra = sorted(set(ports) - set(other))[:5]
            failures.append(f"ports differ from the {name}: not in the netlist {missing}, only in the netlist {extra}")
    unloaded = {name for name, (direction, loads) in ports.items() if direction == "input" and loads == 0}
    summary = f"{instances} instances, {len(unresolved)} unresolved, {len(ports)} ports" + \
        (f", inputs without load: {' '.join(sorted(unloaded))}" if unloaded else "")
    return failures, summary, unloaded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("layout")
    parser.add_argument("report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", help="LEF to read instead of the views folder's")
    parser.add_argument("--only", default="lef,gds,netlist,liberty")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die size in um, for the one-lane derivative")
    parser.add_argument("--period", type=int, default=709,
                        help="core clock period in ps (625 for the 1.6 GHz grade)")
    arguments = parser.parse_args()
    if arguments.die:
        global DIE
        DIE = tuple(arguments.die)
    for group in ("stream in", "stream out"):
        direction, patterns, clock, period, budget, load = GROUPS[group]
        GROUPS[group] = (direction, patterns, clock, arguments.period, budget, load)
    selected = arguments.only.split(",")
    # Ports without arcs in the model are judged by their loads in the netlist.
    if "liberty" in selected and "netlist" not in selected:
        selected.append("netlist")
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_check.tcl")
    results = {}

    def judge(view, function, *args):
        try:
            failures, *rest = function(*args)
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            failures, rest = [f"cannot run: {error}"], None
        for failure in failures:
            print(f"FAIL {view}: {failure}")
        results[view] = not failures
        return rest

    lef_pins = None
    if "lef" in selected:
        lef = arguments.lef or os.path.join(arguments.views, "windermere.lef")
        rest = judge("lef", check_lef, lef)
        if rest:
            print(f"lef: {lef}: {rest[0]}")
            lef_pins = {name for name, pin in rest[1]["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    if "gds" in selected:
        rest = judge("gds", check_gds, os.path.join(arguments.views, "final.gds"),
                     os.path.join(arguments.layout, "final.gds"), arguments.report)
        if rest:
            print(f"gds: {rest[0]}")

    unloaded = set()
    if "netlist" in selected:
        model = None
        try:
            model = set(model_pins(os.path.join(arguments.views, "windermere_SS.lib")))
        except OSError:
            pass
        rest = judge("netlist", check_netlist, os.path.join(arguments.views, "final.v"),
                     os.path.join(arguments.layout, "final.v"), arguments.work, script, lef_pins, model)
        if rest:
            print(f"netlist: {rest[0]}")
            unloaded = rest[1]

    if "liberty" in selected:
        rows = []
        for corner in ("SS", "FF"):
            rest = judge(f"liberty {corner}", check_model, os.path.join(arguments.views, f"windermere_{corner}.lib"),
                         corner, arguments.work, script, unloaded, arguments.report)
            if rest:
                rows += rest[0]
                for clock, (low, high) in rest[1].items():
                    print(f"liberty {corner}: {clock} clock tree paths in the model {low} to {high} ps")
        layout = "{:<6} {:<12} {:>5}  {:<18} {:>7} {:>7} {:>8} {:>7} {:>7} {:>7} {:>12}"
        print(layout.format("corner", "ports", "timed", "worst port", "figure", "budget", "arrival", "period",
                            "margin", "hold", "hold margin"))
        for row in rows:
            print(layout.format(*row[:4], *(f"{value:.1f}" for value in row[4:])))

    for view, passed in results.items():
        print(f"views_check: {view} {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if results and all(results.values()) else 1)


if __name__ == "__main__":
    main()
