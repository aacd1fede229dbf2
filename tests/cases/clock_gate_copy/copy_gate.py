#!/usr/bin/env python3
"""Copies the case's clock gate as the top's clock tree stage does, and moves held[7:4] to the copy."""

import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

gate = re.search(r"^(\s*)(ICG\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M)
if not gate:
    sys.exit("copy_gate: no clock gate in " + source)
name = gate.group(3).strip().lstrip("\\")
gated = re.search(r"\.GCLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", gate.group(4)).group(1).strip()
copy_net = f"\\{gated.lstrip(chr(92))}_band1 "
copy = gate.group(0).replace(gate.group(3), f"\\{name}_band1 ", 1)
copy = re.sub(r"\.GCLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".GCLK({copy_net})", copy)
text = text[:gate.end()] + "\n" + copy + text[gate.end():]

moved = 0
for bit in range(4, 8):
    register = re.search(rf"\\held\[{bit}\]\S*\s+\((.*?)\);", text, re.S)
    if not register:
        sys.exit(f"copy_gate: no register held[{bit}]")
    body = re.sub(r"\.CLK\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".CLK({copy_net})", register.group(1))
    text = text[:register.start(1)] + body + text[register.end(1):]
    moved += 1

header = text.index(");", text.index("module")) + 2
text = text[:header] + f"\n  wire {copy_net};" + text[header:]
open(output, "w").write(text)
print(f"copy_gate: {name} copied, {moved} registers moved to the copy")
