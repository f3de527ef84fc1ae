#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, against the specification's 28%.

Taps, fill and decap cells and the SRAMs are not counted.
"""
import re
import sys

LIMIT = 0.28
path = sys.argv[1]
text = open(path).read()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"vt_share: no COMPONENTS section in {path}")
counts = {}
for master in re.findall(r"^\s*- \S+ (\S+)", section[1], re.M):
    if re.search(r"TAPCELL|FILL|DECAP", master):
        continue
    flavour = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not flavour:
        continue
    counts[flavour[1]] = counts.get(flavour[1], 0) + 1
total = sum(counts.values())
if not total:
    sys.exit(f"vt_share: no standard cells in {path}")
share = counts.get("SL", 0) / total
print(f"cells {total}: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) + f"; SLVT {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
