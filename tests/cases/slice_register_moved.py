#!/usr/bin/env python3
"""Write a copy of a DEF with one component moved east by a number of sites."""
import re
import sys

source, target, name, sites = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
if not row:
    sys.exit("slice_register_moved: no ROW with a STEP")
escaped = name.replace("[", "\\[").replace("]", "\\]")
pattern = re.compile(r"^(\s*- " + re.escape(escaped) + r" \S+ .*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))",
                     re.M)
moved, count = pattern.subn(lambda match: f"{match[1]}{int(match[2]) + sites * int(row[1])} {match[3]}{match[4]}",
                            text, count=1)
if count != 1:
    sys.exit(f"slice_register_moved: component {name} not found")
open(target, "w").write(moved)
