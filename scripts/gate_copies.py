#!/usr/bin/env python3
"""Folds the band copies of the top's clock gates back onto their gate.

The clock tree stage copies a clock gate NAME into NAME_band1, NAME_band2 ..,
each driving the registers of one band of the hub column. The folded netlist
drops each copy and drives the copy's gated clock net from the gate's own
output, so that it holds one gate for each gate of the RTL. The fold is only
half of a proof: the copies' equality with their gate is proved separately.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"gate_copies: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--list", required=True, help="TSV of the folded copies")
    parser.add_argument("--gate-cells", default="ICG", help="start of the clock gate cells' names")
    parser.add_argument("--suffix", default="_band")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("endmodule") != 1:
        fail(f"{args.netlist} must hold exactly one module")

    # clock gates, by instance name
    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if not cell.startswith(args.gate_cells):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "GCLK" not in pins:
            fail(f"clock gate {name} has no GCLK connection")
        gates[name] = (cell, pins["GCLK"])
    if not gates:
        fail(f"no clock gate {args.gate_cells}* in {args.netlist}")

    # copies out, their nets driven by the gate
    copy_name = re.compile(rf"^(.*){re.escape(args.suffix)}[0-9]+$")
    folded = []

    def fold(match):
        name = match.group(2).lstrip("\\")
        stem = copy_name.match(name)
        if name not in gates or not stem:
            return match.group(0)
        gate = stem.group(1)
        if gate not in gates:
            fail(f"copy {name} has no gate {gate}")
        if gates[gate][0] != gates[name][0]:
            fail(f"copy {name} is a {gates[name][0]}, its gate {gate} a {gates[gate][0]}")
        folded.append((name, gate, gates[name][1], gates[gate][1]))
        return ""

    text = INSTANCE.sub(fold, text)
    end = text.rindex("endmodule")
    assigns = "".join(f"  assign {copy_net} = {gate_net} ;\n" for _, _, copy_net, gate_net in folded)
    with open(args.output, "w") as out:
        out.write(text[:end] + assigns + text[end:])
    with open(args.list, "w") as out:
        out.write("copy\tgate\tcopy_net\tgate_net\n")
        for row in folded:
            out.write("\t".join(row) + "\n")

    copied = len({gate for _, gate, _, _ in folded})
    print(f"gate_copies: {len(folded)} copies of {copied} of {len(gates) - len(folded)} clock gates folded "
          f"into {args.output}")


if __name__ == "__main__":
    main()
