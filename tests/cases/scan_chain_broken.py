#!/usr/bin/env python3
"""Write a copy of the routed netlist in which one scan chain skips a flop."""

import argparse
import re
import sys


def instance_span(text, register):
    """Start and end of the instance statement of a chain register."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", register):
        header = re.compile(r"\s" + re.escape(register) + r"\s*\(")
    else:
        header = re.compile(r"\s\\" + re.escape(register) + r"\s+\(")
    matches = list(header.finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan_chain_broken: {len(matches)} instances named {register}")
    start = matches[0].start()
    return start, text.index(";", start)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_table")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=900)
    args = parser.parse_args()

    registers = {}
    with open(args.chain_table) as table:
        next(table)
        for line in table:
            chain, position, _, register = line.rstrip("\n").split("\t")[:4]
            if int(chain) == args.chain:
                registers[int(position)] = register
    first = registers.get(args.position)
    second = registers.get(args.position + 1)
    if first is None or second is None:
        sys.exit(f"scan_chain_broken: chain {args.chain} has no positions {args.position} and {args.position + 1}")

    with open(args.netlist) as file:
        text = file.read()

    # The two flops trade scan inputs. The first then feeds itself, and the second
    # takes the bit meant for the first, so the chain is one flop shorter.
    spans = [instance_span(text, first), instance_span(text, second)]
    inputs = []
    for start, end in spans:
        found = re.findall(r"\.SI\(([^()]*)\)", text[start:end])
        if len(found) != 1:
            sys.exit(f"scan_chain_broken: no single SI pin in {text[start:end]!r}")
        inputs.append(found[0])
    if inputs[0] == inputs[1]:
        sys.exit("scan_chain_broken: both flops already share a scan input")

    pieces = []
    last = 0
    for (start, end), net in sorted(zip(spans, reversed(inputs))):
        statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
        pieces += [text[last:start], statement]
        last = end
    pieces.append(text[last:])

    with open(args.output, "w") as file:
        file.write("".join(pieces))
    print(f"scan_chain_broken: chain {args.chain} positions {args.position} and {args.position + 1} "
          f"({first}, {second}) trade SI nets {inputs[0].strip()} and {inputs[1].strip()}")


if __name__ == "__main__":
    main()
