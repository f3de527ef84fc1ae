#!/usr/bin/env python3
"""Copy a gate-level netlist with one XOR2 turned into an XNOR2, which the equivalence check must reject.

By default the first XOR2 is changed. With --feeds-register the first XOR2 whose output is a
register's D input is changed, so that the difference shows at one compare point.
"""

import re
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--feeds-register"]
feeds_register = len(arguments) != len(sys.argv) - 1
if len(arguments) != 2:
    sys.exit("usage: equivalence_broken_gate.py [--feeds-register] NETLIST BROKEN_COPY")
source, target = arguments

with open(source) as netlist:
    text = netlist.read()

# XOR2 of any size and threshold voltage; XNOR2 has the same pins.
gate = re.compile(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s+)(\S+)", re.M)
if feeds_register:
    register_inputs = set()
    for cell, pins in re.findall(r"^\s*(S?DF\w+)\s+\S+\s*\((.*?)\);", text, flags=re.M | re.S):
        register_inputs.update("".join(net.split()) for net in re.findall(r"\.D\s*\(([^()]*)\)", pins))
    candidates = (match for match in gate.finditer(text)
                  if "".join(re.search(r"\.Y\s*\(([^()]*)\)", text[match.end():text.index(";", match.end())])[1].split())
                  in register_inputs)
    match = next(candidates, None)
else:
    match = gate.search(text)
if not match:
    sys.exit(f"no XOR2 gate to change in {source}")
text = text[: match.start()] + gate.sub(r"\1XNOR2\2\3\4", text[match.start() :], count=1)

with open(target, "w") as copy:
    copy.write(text)
print(f"{match.group(4)}: XOR2{match.group(2)} became XNOR2{match.group(2)}")
