#!/usr/bin/env python3
"""Writes zero-delay simulation models of the standard cells that netlists use.

Usage: cell_models.py OUT.v --netlist FILE [--netlist FILE ...] --liberty FILE [...] [--skip CELL ...]

Each model is taken from the cell's Liberty description: combinational pins
from their function, flops from their ff group and clock gates from their
clock-gating type. Cells without signal pins (fill, taps, decaps) get empty
modules. The output is scratch and is never committed.
"""

import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def netlist_cells(paths):
    used = set()
    connected = set()
    defined = set()
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                module = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
                if module:
                    defined.add(module.group(1))
                    continue
                match = statement.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
                    if not re.search(r"\(\s*\)\s*;", line[match.end() - 1:]):
                        connected.add(match.group(1))
    return used - defined, connected


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        cell = None
        group = None
        depth = 0
        pin_depth = None
        with open_text(path) as liberty:
            text = liberty.read().replace("\\\n", " ")
        for line in text.splitlines():
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            head = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            table = re.match(r"statetable\s*\(\s*\"([^\"]*)\"", stripped)
            if table and cell is not None and depth == 2:
                cell["statetable"] = table.group(1).strip()
                group = None
            elif head and depth == 1 and head.group(1) == "cell":
                name = head.group(2).strip()
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "gating": None, "statetable": None} \
                    if name in wanted else None
            elif head and cell is not None and depth == 2:
                kind, argument = head.group(1), head.group(2).strip()
                if kind == "pin":
                    group = cell["pins"].setdefault(argument, {})
                    pin_depth = depth
                elif kind in ("ff", "latch"):
                    group = {"names": [part.strip() for part in argument.split(",")]}
                    cell[kind] = group
                    pin_depth = depth
                else:
                    group = None
            elif cell is not None and depth == 2 and stripped.startswith("clock_gating_integrated_cell"):
                cell["gating"] = stripped.split(":", 1)[1].strip(" ;\"")
            elif cell is not None and group is not None and depth == pin_depth + 1:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip()
            depth += opened - closed
            if cell is not None and depth == 1:
                cells[cell["name"]] = cell
                cell = None
                group = None
    return cells


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[^A-Za-z0-9_!*+^()\s]", text):
        raise ValueError("unsupported function %r" % function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text):
        raise ValueError("implicit AND in function %r" % function)
    return text


def edge(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip("() ")
    return "posedge " + clock.strip("() ")


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    signal = {pin: attributes for pin, attributes in pins.items() if attributes.get("direction") in ("input", "output")}
    ports = ", ".join("%s %s" % (signal[pin]["direction"], pin) for pin in sorted(signal))
    lines = ["module %s (%s);" % (name, ports)]

    if cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError("%s: asynchronous clear or preset is not modelled" % name)
        state, complement = ff["names"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        lines.append("  always @(%s) %s <= %s;" % (edge(ff["clocked_on"]), state, expression(ff["next_state"])))
    elif cell["latch"]:
        latch = cell["latch"]
        state, complement = latch["names"]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        lines.append("  always @* if (%s) %s = %s;" % (expression(latch["enable"]), state, expression(latch["data_in"])))
    elif cell["gating"]:
        # The kit gives the gate's latch as a state table; its gating type says the same.
        if cell["gating"] != "latch_posedge_precontrol" or cell["statetable"] != "CLK ENA SE":
            raise ValueError("%s: clock gate %s with state table %r" % (name, cell["gating"], cell["statetable"]))
        lines.append("  reg IQ;")
        lines.append("  always @* if (~CLK) IQ = ENA | SE;")
    elif cell["statetable"]:
        raise ValueError("%s: a state table without a known type" % name)

    for pin in sorted(signal):
        attributes = signal[pin]
        if attributes["direction"] != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function.replace("&", "*").replace("|", "+"))))
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(output, netlists, liberties, skip=()):
    used, connected = netlist_cells(netlists)
    wanted = used - set(skip)
    cells = read_liberty(liberties, wanted)

    # fill and tap cells have no Liberty and no connections
    empty = sorted(name for name in wanted - cells.keys() if name not in connected)
    missing = sorted(wanted - cells.keys() - set(empty))
    if missing:
        print("cell_models: no Liberty for %s" % ", ".join(missing))
        return 1

    models = ["module %s;\nendmodule" % name for name in empty]
    for name in sorted(cells):
        try:
            models.append(model(cells[name]))
        except ValueError as error:
            print("cell_models: %s" % error)
            return 1
    with open(output, "w") as out:
        out.write("// zero-delay cell models, written by scripts/cell_models.py from the kit's Liberty\n")
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n\n".join(models) + "\n")
    print("cell_models: %d models in %s" % (len(models), output))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[])
    options = parser.parse_args()
    return write_models(options.output, options.netlist, options.liberty, options.skip)


if __name__ == "__main__":
    sys.exit(main())
