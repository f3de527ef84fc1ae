#!/usr/bin/env python3
"""Hold the routed block's own figures to zero: router violations and negative slack.

A miss passes only where signoff/pending lists it under the key flow_drc,
flow_setup or flow_hold.
"""
import pathlib
import re
import sys

log, drc_report, pending = (pathlib.Path(name) for name in sys.argv[1:4])
text = log.read_text()
figures = {}
for key in ("worst slack max", "worst slack min", "tns max"):
    found = re.findall(rf"^{key} (-?[\d.]+)$", text, re.M)
    if not found:
        sys.exit(f"flow_results: no '{key}' line in {log}")
    figures[key] = float(found[-1])
violations = sum(1 for line in drc_report.read_text().splitlines() if line.strip())
listed = pending.read_text() if pending.exists() else ""

misses = []
if violations:
    misses.append(("flow_drc", f"{violations} router violation lines in {drc_report}"))
if figures["worst slack max"] < 0:
    misses.append(("flow_setup", f"setup WNS {figures['worst slack max']} ps, TNS {figures['tns max']} ps"))
if figures["worst slack min"] < 0:
    misses.append(("flow_hold", f"hold WNS {figures['worst slack min']} ps"))

print(f"setup {figures['worst slack max']} ps, hold {figures['worst slack min']} ps, router violations {violations}")
failed = [(key, why) for key, why in misses if not re.search(rf"^{re.escape(key)}\s", listed, re.M)]
for key, why in misses:
    print(("FAIL " if (key, why) in failed else "pending ") + f"{key}: {why}")
sys.exit(1 if failed else 0)
