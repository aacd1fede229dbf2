#!/usr/bin/env python3
"""Prepares one eqcheck run: the candidate netlist, the hints and the job file."""

import argparse
import collections
import os
import re
import shutil
import sys


def fail(message):
    print(f"equivalence_job: {message}", file=sys.stderr)
    sys.exit(2)


def remove_outputs(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start()] + f"module {top}({kept});" + text[header.end():]

    # The port stays as a wire, so whatever drives it is still read.
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            fail(f"found {count} output declarations of {port}")
    return text


def tie_inputs(text, boxes, module, pin):
    box = re.search(rf"^module\s+{re.escape(module)}\b.*?^endmodule", boxes, re.S | re.M)
    if not box:
        fail(f"no box {module}")
    port = re.search(rf"^\s*input\s*(\[(\d+):(\d+)\])?\s*{re.escape(pin)}\s*;", box.group(0), re.M)
    if not port:
        fail(f"the box {module} has no input {pin}")
    width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(1) else 1

    pieces = []
    start = 0
    count = 0
    for instance in re.finditer(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M):
        depth = 1
        index = instance.end()
        connection = None
        while depth:
            if depth == 1 and text.startswith(f".{pin}(", index):
                connection = index
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        if connection is None:
            fail(f"{instance.group(0).strip()} has no pin {pin}")
        close = connection + len(pin) + 2
        level = 1
        while level:
            level += {"(": 1, ")": -1}.get(text[close], 0)
            close += 1
        pieces.append(text[start:connection] + f".{pin}({width}'b0)")
        start = close
        count += 1
    if not count:
        fail(f"no instance of {module} in the netlist")
    return "".join(pieces) + text[start:], count


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="real folder of the run; holds in/ref.v")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--findings", help="findings of the reference, summarized in the log")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-input", action="append", default=[], help="BOX.PIN held low in the candidate")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link
    work = os.path.abspath(args.work)
    if os.path.realpath(work) != work:
        fail(f"{work} runs through a symbolic link; give {os.path.realpath(work)}")
    reference = os.path.join(work, "in", "ref.v")
    for path in (reference, reference + ".boxes", args.netlist, *args.lib):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # reference findings
    if args.findings:
        kinds = collections.Counter()
        with open(args.findings) as findings:
            for line in findings:
                kind = line.split(" ", 1)[0].strip()
                if kind and kind not in ("wire", "file", "module", "memory"):
                    kinds[kind] += 1
        if kinds["stop"]:
            fail(f"the reference was not written, see {args.findings}")
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"reference findings: {summary or 'none'}")

    # candidate, scan outputs taken off
    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_outputs(text, args.top, args.remove_port)
    if args.tie_input:
        with open(reference + ".boxes") as source:
            boxes = source.read()
        for tie in args.tie_input:
            module, _, pin = tie.partition(".")
            text, count = tie_inputs(text, boxes, module, pin)
            print(f"candidate: {pin} of {count} instances of {module} held low")
    with open(os.path.join(work, "in", "net.v"), "w") as candidate:
        candidate.write(text)

    # hints
    inputs = [os.path.join("in", "ref.v"), os.path.join("in", "net.v")]
    hints = []
    if args.hints:
        target = os.path.join(work, "in", "hints")
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(args.hints, target)
        hints.append(os.path.join("in", "hints"))

    constants = []
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {hold}: the value must be 0 or 1")
        constants.append(f"{port}: {value}")

    lines = [
        "input_paths:",
        f"  - {quoted([inputs[0], inputs[0] + '.boxes'])}",
        f"  - {quoted([inputs[1], inputs[0] + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.abspath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks need the control rule off. Glitches and crossings then go
    # unchecked here, and sign-off judges the crossings.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"job: {os.path.join(work, 'job.yaml')} (candidate {args.netlist})")


if __name__ == "__main__":
    main()
