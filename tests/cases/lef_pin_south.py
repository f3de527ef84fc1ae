#!/usr/bin/env python3
"""Write a copy of an abstract LEF with one pin's shapes moved to the middle of the south edge."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
block = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
if not size or not block:
    sys.exit(f"lef_pin_south: no SIZE or no pin {pin}")
middle = float(size[1]) / 2


def to_south(match):
    x1, y1, x2, y2 = map(float, match.groups())
    half = (y2 - y1) / 2
    return f"RECT  {middle - half:.3f} 0 {middle + half:.3f} {x2 - x1:.3f} ;"


moved, count = re.subn(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", to_south, block[0])
if not count:
    sys.exit(f"lef_pin_south: pin {pin} has no RECT")
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
