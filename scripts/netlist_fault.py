#!/usr/bin/env python3
"""Writes a wrong copy of a netlist, for showing that an equivalence step fails on it.

gate: the first instance of one cell becomes another cell with the same pins.
copy-enable: the first band copy of a clock gate takes the enable of another gate.
"""

import argparse
import re
import sys


def fail(message):
    print(f"netlist_fault: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["gate", "copy-enable"])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--suffix", default="_band")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.kind == "gate":
        found = re.search(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)", text, re.M)
        if not found:
            fail(f"no instance of {args.cell}")
        text = text[:found.start()] + found.group(1) + args.into + found.group(2) + found.group(3) + text[found.end():]
        print(f"netlist_fault: {found.group(3)} is now a {args.into} in place of a {args.cell}")
    else:
        gates = list(re.finditer(r"^\s*ICG\w+\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.S | re.M))
        copies = [gate for gate in gates if re.search(rf"{re.escape(args.suffix)}[0-9]+$", gate.group(1))]
        if not copies:
            fail("no band copy of a clock gate")
        copy = copies[0]
        own = re.search(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)", copy.group(2))
        others = [re.search(r"\.ENA\(\s*(\\\S+\s|[^()\s]+)\s*\)", gate.group(2)).group(1).strip() for gate in gates]
        foreign = next((net for net in others if net != own.group(1).strip()), None)
        if foreign is None:
            fail("every clock gate has the same enable")
        start = copy.start(2) + own.start()
        end = copy.start(2) + own.end()
        text = text[:start] + f".ENA({foreign} )" + text[end:]
        print(f"netlist_fault: {copy.group(1)} takes its enable from {foreign}")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
