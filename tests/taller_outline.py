#!/usr/bin/env python3
"""Write a copy of a DEF whose outline is one row taller than the frozen one."""
import re
import sys

ROW_HEIGHT = 270

source, target = sys.argv[1:3]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
rows = [(int(match[1]), int(match[2]), match[3], int(match[4]))
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+)", text, re.M)]
if not die or not rows:
    sys.exit("taller_outline: no DIEAREA or no ROW")
left = min(row[0] for row in rows)
highest = max(rows, key=lambda row: row[1])
top = highest[1] + ROW_HEIGHT
widest = max(row[3] for row in rows)
orient = "FS" if highest[2] == "N" else "N"
taller = text.replace(die[0], f"DIEAREA ( {die[1]} {die[2]} ) ( {die[3]} {int(die[4]) + ROW_HEIGHT} ) ;", 1)
site = re.search(r"^ROW \S+ (\S+) ", text, re.M)[1]
row_line = f"ROW ROW_EXTRA {site} {left} {top} {orient} DO {widest} BY 1 STEP 54 0 ;\n"
first_row = re.search(r"^ROW ", taller, re.M).start()
open(target, "w").write(taller[:first_row] + row_line + taller[first_row:])
