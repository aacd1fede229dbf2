#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, in two steps around the simulator.

Usage:
  scan_shift.py prepare --level LEVEL --netlist FILE [--netlist FILE ...] --chains FILE --work DIR
                        --liberty FILE [...] --sram-model FILE --testbench FILE
  scan_shift.py judge --work DIR

prepare checks the chain list against the netlist and writes DIR/files.f
(cell models, netlists, testbench and the expected chains as plusargs).
judge reads DIR/sim.log and DIR/sim.status and exits 1 unless every chain
passed.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

CHAINS = {"bfc_bank": 2, "bfc_top": 17}


def fail(level, message):
    print("scan shift %s: %s" % (level, message))
    print("scan shift %s: FAIL" % level)
    return 1


def plain(name):
    return name.replace("\\", "")


def read_netlists(paths):
    modules = {}
    module = None
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                start = re.match(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
                if start:
                    module = modules.setdefault(start.group(1), {})
                    continue
                if re.match(r"^\s*endmodule", line):
                    module = None
                    continue
                match = statement.match(line)
                if module is not None and match and match.group(1) not in cell_models.KEYWORDS:
                    module[plain(match.group(2))] = match.group(1)
    return modules


def resolve(modules, top, path):
    module = top
    parts = path.split("/")
    for index, part in enumerate(parts):
        instances = modules.get(module, {})
        rest = "/".join(parts[index:])
        if rest in instances:
            return instances[rest]
        if part not in instances:
            return None
        module = instances[part]
    return None


def count_cells(modules, module, wanted, memo):
    if module in memo:
        return memo[module]
    total = 0
    for cell in modules.get(module, {}).values():
        if cell in wanted:
            total += 1
        elif cell in modules:
            total += count_cells(modules, cell, wanted, memo)
    memo[module] = total
    return total


def prepare(options):
    level = options.level
    for path in options.netlist + [options.chains, options.sram_model, options.testbench] + options.liberty:
        if not os.path.exists(path):
            return fail(level, "MISSING %s" % path)
    os.makedirs(options.work, exist_ok=True)
    for name in ("files.f", "sim.log", "sim.status", "expected.txt"):
        if os.path.exists(os.path.join(options.work, name)):
            os.remove(os.path.join(options.work, name))

    # chain list
    chains = {}
    with open(options.chains) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                return fail(level, "unreadable chain line: %s" % line.strip())
            chains.setdefault(int(words[0]), {})[int(words[1])] = plain(words[2])
    if sorted(chains) != list(range(CHAINS[level])):
        return fail(level, "chains %s listed, %d expected" % (sorted(chains), CHAINS[level]))
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            return fail(level, "chain %d has gaps in its positions" % chain)

    # scan cells of the netlist
    modules = read_netlists(options.netlist)
    if level not in modules:
        return fail(level, "no module %s in %s" % (level, " ".join(options.netlist)))
    used, _ = cell_models.netlist_cells(options.netlist)
    liberty = cell_models.read_liberty(options.liberty, used)
    scan_cells = {name for name, cell in liberty.items() if cell["ff"] and {"SE", "SI"} <= cell["pins"].keys()}
    inverting = {name for name in scan_cells if "QN" in liberty[name]["pins"] and "Q" not in liberty[name]["pins"]}

    expected = []
    listed = set()
    for chain in sorted(chains):
        inverts = 0
        for position in sorted(chains[chain]):
            instance = chains[chain][position]
            cell = resolve(modules, level, instance)
            if cell is None:
                return fail(level, "chain %d position %d: no instance %s in the netlist" % (chain, position, instance))
            if cell not in scan_cells:
                return fail(level, "chain %d position %d: %s is a %s, not a scan flop" % (chain, position, instance, cell))
            if instance in listed:
                return fail(level, "%s is listed twice" % instance)
            listed.add(instance)
            inverts += cell in inverting
        expected.append((chain, len(chains[chain]), inverts))
        print("scan shift %s: chain %d lists %d flops, %d of them inverting" % (level, chain, len(chains[chain]), inverts))

    total = count_cells(modules, level, scan_cells, {})
    print("scan shift %s: %d scan flops in the netlist, %d on the chains" % (level, total, len(listed)))
    if total != len(listed):
        return fail(level, "%d scan flops are on no chain" % (total - len(listed)))

    # simulation inputs
    models = os.path.join(options.work, "cells.v")
    if cell_models.write_models(models, options.netlist, options.liberty, ["fakeram_256x128"]) != 0:
        return fail(level, "no cell models")
    with open(os.path.join(options.work, "files.f"), "w") as files:
        if level == "bfc_top":
            files.write("+define+SCAN_TOP\n")
        for chain, length, inverts in expected:
            files.write("+length_%d=%d\n+inverts_%d=%d\n" % (chain, length, chain, inverts % 2))
        for path in [models, options.sram_model] + options.netlist + [options.testbench]:
            files.write(os.path.abspath(path) + "\n")
    with open(os.path.join(options.work, "expected.txt"), "w") as out:
        out.write("%s %d\n" % (level, len(expected)))
    return 0


def judge(options):
    try:
        with open(os.path.join(options.work, "expected.txt")) as expected:
            level, count = expected.read().split()
    except (OSError, ValueError):
        print("scan shift: no expected.txt in %s (prepare did not run)" % options.work)
        return 1
    log_path = os.path.join(options.work, "sim.log")
    status_path = os.path.join(options.work, "sim.status")
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        return fail(level, "MISSING %s or %s (the simulation did not run)" % (log_path, status_path))
    with open(status_path) as status_file:
        status = status_file.read().strip()
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.startswith("SCAN ")]
    for line in lines:
        print(line)
    passed = [line for line in lines if re.match(r"SCAN chain \d+ .* PASS$", line)]
    verdict = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if status != "0":
        return fail(level, "the simulator exited with %s (see %s)" % (status, log_path))
    if len(passed) != int(count) or verdict != ["SCAN PASS"]:
        return fail(level, "%d of %s chains passed" % (len(passed), count))
    print("scan shift %s: %d chains, PASS" % (level, len(passed)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--sram-model")
    parser.add_argument("--testbench")
    options = parser.parse_args()
    if options.step == "prepare":
        if not (options.level and options.netlist and options.chains and options.liberty
                and options.sram_model and options.testbench):
            parser.error("prepare needs --level, --netlist, --chains, --liberty, --sram-model and --testbench")
        return prepare(options)
    return judge(options)


if __name__ == "__main__":
    sys.exit(main())
