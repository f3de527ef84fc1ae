#!/usr/bin/env python3
"""Copy a gate-level netlist with one XOR2 turned into an XNOR2, which the equivalence check must reject."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: equivalence_broken_gate.py NETLIST BROKEN_COPY")
source, target = sys.argv[1:]

with open(source) as netlist:
    text = netlist.read()

# The first XOR2 of any size and threshold voltage; XNOR2 has the same pins.
gate = re.compile(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s+)(\S+)", re.M)
match = gate.search(text)
if not match:
    sys.exit(f"no XOR2 gate in {source}")
text = text[: match.start()] + gate.sub(r"\1XNOR2\2\3\4", text[match.start() :], count=1)

with open(target, "w") as copy:
    copy.write(text)
print(f"{match.group(4)}: XOR2{match.group(2)} became XNOR2{match.group(2)}")
