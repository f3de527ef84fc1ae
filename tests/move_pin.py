#!/usr/bin/env python3
"""Write a copy of a DEF with one pin moved to the middle of the south edge."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die:
    sys.exit("move_pin: no DIEAREA")
middle = (int(die[1]) + int(die[3])) // 2
bottom = int(die[2])
pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )-?\d+ -?\d+( \) )\w+", re.S)
moved, count = pattern.subn(lambda match: f"{match[1]}{middle} {bottom}{match[2]}N", text, count=1)
if count != 1:
    sys.exit(f"move_pin: pin {pin} not found")
open(target, "w").write(moved)
