#!/usr/bin/env python3
"""The frame of an abstract LEF (size, origin, pins and their shapes) against a reference.

Integration keeps the floorplan of the released block, so a later abstract of the
same block must give the same outline and the same pins, in the same places.
"""
import re
import sys


def frame(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef frame: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
    if not size:
        sys.exit(f"lef frame: no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        shapes = sorted(" ".join(shape.split()) for shape in re.findall(r"(LAYER\s+\S+\s*;|RECT[^;]*;|POLYGON[^;]*;)", pin))
        pins[name] = (direction.group(1) if direction else "", shapes)
    if not pins:
        sys.exit(f"lef frame: no PIN in {path}")
    return macro.group(1), size.groups(), origin.groups() if origin else None, pins


reference, candidate = sys.argv[1:3]
name, size, origin, pins = frame(reference)
other_name, other_size, other_origin, other_pins = frame(candidate)
failures = []
if other_name != name:
    failures.append(f"macro is {other_name}, expected {name}")
if other_size != size:
    failures.append(f"size is {' by '.join(other_size)}, expected {' by '.join(size)}")
if other_origin != origin:
    failures.append(f"origin is {other_origin}, expected {origin}")
for pin in sorted(set(pins) | set(other_pins)):
    if pin not in other_pins:
        failures.append(f"{pin} is missing")
    elif pin not in pins:
        failures.append(f"{pin} is new")
    elif other_pins[pin] != pins[pin]:
        failures.append(f"{pin} differs in direction or shapes")
for failure in failures:
    print(f"FAIL lef frame: {failure}")
print(f"lef frame: {name} {' by '.join(size)}, {len(pins)} pins in the reference, {len(failures)} differences")
sys.exit(1 if failures else 0)
