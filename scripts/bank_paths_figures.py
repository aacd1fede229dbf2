#!/usr/bin/env python3
"""Writes the measured tables of the bank-path notes from a build folder.

Usage: bank_paths_figures.py BUILD [--commit SHA] [--wires DIR] [--output FILE]

The timing comes from the flat timing reports of BUILD/flat, the wire from
the tables that scripts/bank_paths_wires.tcl reads off BUILD/top/final.odb and
BUILD/bank/final.odb (make bank-paths writes them to BUILD/bank_paths).
"""

import argparse
import decimal
import filecmp
import hashlib
import os
import re
import statistics
import subprocess
import sys
import tempfile

MODES = ("func", "shift")
REQUEST_FIELDS = {"req_valid": 1, "req_op": 2, "req_bucket": 8, "req_way": 2, "req_grant": 1, "req_entry": 256}
LIMIT_FIELD = ("req_limit", 24)
RESPONSE_FIELDS = {"rsp_valid": 1, "rsp_status": 4, "rsp_way": 2, "rsp_mask": 4, "rsp_entry": 256}
INNER_STAGES = (("6", "sram", "SRAM and ``sram_*``"), ("7", "read", "read register"),
                ("8", "compare", "compare register"), ("9", "response", "response register"))
LINK_STAGES = (("4", "request_crossbar", "request crossbar"), ("5", "request", "request link"),
               ("10", "response", "response link"))
DEFAULT_OUTPUT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "doc",
                                               "bank_paths_figures.rst"))


class FigureError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise FigureError("missing report %s" % path)
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise FigureError("%s: not a number: %r" % (where, text))


def shown(build, path):
    """A file of the build as the documents name it, build/...

    Links are not followed, because a build folder can link to the files of
    another clone's build.
    """
    relative = os.path.relpath(os.path.abspath(path), build)
    if relative.startswith(os.pardir):
        raise FigureError("%s is not in the build folder %s" % (path, build))
    return os.path.join("build", relative)


def timed_file(build, root, named, where):
    """The build's own copy of a file that flat timing read below its build folder ROOT.

    A build that was copied or moved after flat timing still names the old
    folder, so its files are compared with the ones that were timed.
    """
    relative = os.path.relpath(named, root)
    if relative.startswith(os.pardir):
        raise FigureError("%s: %s is not in the build folder %s" % (where, named, root))
    local = os.path.join(build, relative)
    need(local)
    if os.path.realpath(root) != os.path.realpath(build):
        if not os.path.isfile(named):
            raise FigureError("%s: flat timing read %s, which no longer exists to compare with %s" % (
                where, named, local))
        if not os.path.samefile(named, local) and not filecmp.cmp(named, local, shallow=False):
            raise FigureError("%s: flat timing read %s, which differs from %s" % (where, named, local))
    return local


# names

def register(name):
    """Register or macro pin of a timing path, without the cell's suffix and data pin."""
    name = re.sub(r"\$_[A-Za-z0-9_]+?_(?=/|$)", "", name.replace("\\", ""))
    return re.sub(r"/(QN|Q|D|SI)$", "", name)


def endpoint(name):
    return re.sub(r"\$_[A-Za-z0-9_]+?_(?=/|$)", "", name.replace("\\", ""))


def without_bank(name, bank):
    return name[len(bank) + 1:] if name.startswith(bank + "/") else name


def literal(name):
    return "``%s``" % name


def one(value):
    return "{:,.1f}".format(value)


def whole(value):
    return str(decimal.Decimal(repr(value)).quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP))


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    low, high = min(values), max(values)
    return whole(low) if whole(low) == whole(high) else "%s to %s" % (whole(low), whole(high))


# flat timing summary

SUMMARY_LINES = [
    ("mode", re.compile(r"mode (\w+), top (\S+), banks (\S+) \((\d+) instances\)$")),
    ("parasitics", re.compile(r"parasitics at (\w+): top (\S+), banks (\S+)$")),
    ("heading", re.compile(r"corner\s+check\s+WNS\s+TNS$")),
    ("slack", re.compile(r"(\w+)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")),
    ("failing", re.compile(r"failing endpoints: setup (\d+), hold (\d+)$")),
    ("boundaries", re.compile(r"bank boundaries: .*$")),
    ("boundary", re.compile(r"(u_bank_\w+)\s+(request|response|scan_in|scan_out)\s+setup\s+(-?[0-9.]+)\s+delay\s+"
                            r"(-?[0-9.]+)?\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+) -> (\S+)$")),
    ("untimed", re.compile(r"(u_bank_\w+)\s+(\w+)\s+not timed$")),
    ("stages", re.compile(r"bank stages at SS: .*$")),
    ("stage", re.compile(r"(u_bank_\w+)\s+(request_crossbar|input|sram|read|compare|response)\s+setup\s+"
                         r"(-?[0-9.]+)\s+delay\s+(-?[0-9.]+)?\s+(\S+) -> (\S+)$")),
    ("verdict", re.compile(r"flat timing (\w+): (passed|FAILED.*)$")),
]


def read_summary(build, mode):
    path = need(os.path.join(build, "flat", mode, "summary.txt"))
    summary = {"path": path, "parasitics": {}, "wns": {}, "boundaries": {}, "stages": {}, "sections": set()}
    root = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            where = "%s:%d" % (path, line_number)
            for kind, pattern in SUMMARY_LINES:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise FigureError("%s: line does not parse: %r" % (where, text))
            fields = match.groups()
            if kind == "mode":
                if fields[0] != mode:
                    raise FigureError("%s: mode %s in the %s folder" % (where, fields[0], mode))
                if not fields[1].endswith("/top/final.v"):
                    raise FigureError("%s: the top netlist %s is not a build's top/final.v" % (where, fields[1]))
                root = fields[1][:-len("/top/final.v")]
                summary["top_netlist"] = timed_file(build, root, fields[1], where)
                summary["bank_netlist"] = timed_file(build, root, fields[2], where)
            elif kind == "parasitics":
                if root is None:
                    raise FigureError("%s: parasitics before the mode line" % where)
                summary["parasitics"][fields[0]] = (timed_file(build, root, fields[1], where),
                                                    timed_file(build, root, fields[2], where))
            elif kind == "slack":
                summary["wns"][fields[0], fields[1]] = number(fields[2], where)
            elif kind == "boundary":
                bank, link = fields[0], fields[1]
                summary["boundaries"][bank, link] = {
                    "slack": number(fields[2], where),
                    "delay": number(fields[3], where) if fields[3] else None,
                    "fast_hold": number(fields[4], where), "slow_hold": number(fields[5], where),
                    "start": fields[6], "end": fields[7]}
            elif kind == "stage":
                bank, stage = fields[0], fields[1]
                if not fields[3]:
                    raise FigureError("%s: no delay for %s %s" % (where, bank, stage))
                summary["stages"][bank, stage] = {"slack": number(fields[2], where),
                                                  "delay": number(fields[3], where),
                                                  "start": fields[4], "end": fields[5]}
            elif kind == "verdict":
                summary["verdict"] = fields[1]
            elif kind == "untimed":
                summary["boundaries"][fields[0], fields[1]] = None
            summary["sections"].add(kind)
    wanted = {"mode", "parasitics", "slack", "boundaries", "boundary", "verdict"}
    if mode == "func":
        wanted |= {"stages", "stage"}
    missing = wanted - summary["sections"]
    if missing:
        raise FigureError("%s: no %s lines, the report is incomplete" % (path, ", ".join(sorted(missing))))
    for corner in ("SS", "FF"):
        for check in ("setup", "hold"):
            if (corner, check) not in summary["wns"]:
                raise FigureError("%s: no %s slack at %s" % (path, check, corner))
    return summary


# worst paths of the flat timing reports

def read_paths(build, mode, name):
    """The first endpoint of each group, and the start and end of each group's full path."""
    path = need(os.path.join(build, "flat", mode, name))
    groups, full = {}, {}
    group = None
    block = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            where = "%s:%d" % (path, line_number)
            heading = re.match(r"(max|min)_delay/(setup|hold) group (.+)$", text)
            if heading:
                group = heading.group(3)
                continue
            if text.startswith("Startpoint: "):
                block = {"start": text.split()[1]}
                group = None
                continue
            if block is not None:
                if text.startswith("Endpoint: "):
                    block["end"] = text.split()[1]
                elif text.startswith("Path Group: "):
                    block["group"] = text[len("Path Group: "):].strip()
                else:
                    match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$", text)
                    if match:
                        if "end" not in block or "group" not in block:
                            raise FigureError("%s: path without endpoint or group" % where)
                        block["slack"] = number(match.group(1), where)
                        full[block["group"]] = block
                        block = None
                continue
            if group is not None and group not in groups:
                match = re.match(r"(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", text)
                if match:
                    groups[group] = {"end": match.group(1), "slack": number(match.group(5), where)}
                elif text.strip() and not re.match(r"\s*(Required|Endpoint|-+$)", text):
                    raise FigureError("%s: endpoint line does not parse: %r" % (where, text))
    if block is not None:
        raise FigureError("%s: the last path has no slack line, the report was cut short" % path)
    if "clk" not in groups or "clk" not in full:
        raise FigureError("%s: no endpoints or no full path of group clk" % path)
    for name, group_entry in groups.items():
        end = group_entry["end"]
        if name in full and end != full[name]["end"] and not end.startswith(full[name]["end"] + "/"):
            raise FigureError("%s: group %s ends at %s in the list and at %s in the full path"
                              % (path, name, group_entry["end"], full[name]["end"]))
    return groups, full


# wire tables

def read_wires(path, database):
    need(path)
    lines = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            lines.append((line_number, line.rstrip("\n").split("\t")))
    if not lines or lines[-1][1][0] != "end" or lines[-1][1][1:] != [str(len(lines))]:
        raise FigureError("%s: no end line, the table was cut short" % path)
    if len(lines) < 3 or lines[1][1][0] != "database" or len(lines[1][1]) != 4:
        raise FigureError("%s: no database line" % path)
    _, recorded, size, mtime = lines[1][1]
    if os.path.realpath(recorded) != os.path.realpath(need(database)):
        raise FigureError("%s: measured on %s, not on %s" % (path, recorded, database))
    stat = os.stat(database)
    if str(stat.st_size) != size or str(int(stat.st_mtime)) != mtime:
        raise FigureError("%s: %s has changed since it was measured; run make bank-paths again" % (path, database))
    return path, lines[2:-1]


def measure(fields, index, where):
    return number(fields[index], where)


def repeaters(text):
    return [] if text == "-" else text.split(",")


def bus_bits(fields):
    bits = set()
    for name, width in fields.items():
        bits |= {name if width == 1 else "%s[%d]" % (name, bit) for bit in range(width)}
    return bits


def read_top_wires(path, lines):
    request, response = {}, {}
    for line_number, fields in lines:
        where = "%s:%d" % (path, line_number)
        if fields[0] == "request" and len(fields) == 9:
            request[fields[1], fields[2]] = {
                "um": measure(fields, 3, where), "longest": measure(fields, 4, where),
                "repeaters": repeaters(fields[5]), "crossing": None if fields[6] == "-" else fields[6],
                "start": fields[7], "master": fields[8]}
        elif fields[0] == "response" and len(fields) == 9:
            response[fields[1], fields[2]] = {
                "um": measure(fields, 3, where), "longest": measure(fields, 4, where),
                "repeaters": repeaters(fields[5]), "crossing": None if fields[6] == "-" else fields[6],
                "loads": int(fields[7]) if fields[7].isdigit() else None}
            if response[fields[1], fields[2]]["loads"] is None:
                raise FigureError("%s: load count does not parse" % where)
        elif fields[0] != "level" or fields[1:] != ["top"]:
            raise FigureError("%s: line does not parse: %r" % (where, "\t".join(fields)))
    return request, response


def read_bank_wires(path, lines):
    feedthrough = {"request": {}, "response": {}}
    for line_number, fields in lines:
        where = "%s:%d" % (path, line_number)
        if fields[0] == "feedthrough" and len(fields) == 6 and fields[1] in feedthrough and fields[2].isdigit():
            feedthrough[fields[1]][int(fields[2])] = {"um": measure(fields, 3, where),
                                                      "repeaters": repeaters(fields[5])}
        elif fields[0] != "level" or fields[1:] != ["bank"]:
            raise FigureError("%s: line does not parse: %r" % (where, "\t".join(fields)))
    if not feedthrough["request"] or not feedthrough["response"]:
        raise FigureError("%s: no feedthrough lines" % path)
    return feedthrough


def crossing_bit(crossing, link, feedthrough, where):
    bank, bit = crossing.rsplit(":", 1)
    if int(bit) not in feedthrough[link]:
        raise FigureError("%s crosses %s at %s bit %s, which the bank's table does not have" % (where, bank, link, bit))
    return bank, feedthrough[link][int(bit)]


# links

def link_section(build, wires_dir):
    top_path, top_lines = read_wires(os.path.join(wires_dir, "wires_top.tsv"), os.path.join(build, "top", "final.odb"))
    bank_path, bank_lines = read_wires(os.path.join(wires_dir, "wires_bank.tsv"),
                                       os.path.join(build, "bank", "final.odb"))
    request, response = read_top_wires(top_path, top_lines)
    feedthrough = read_bank_wires(bank_path, bank_lines)
    banks = sorted({bank for bank, pin in request} | {bank for bank, pin in response})
    if len(banks) != 8:
        raise FigureError("%s: %d banks, 8 expected" % (top_path, len(banks)))
    request_bits = bus_bits(REQUEST_FIELDS)
    limit_bits = bus_bits(dict([LIMIT_FIELD]))
    response_bits = bus_bits(RESPONSE_FIELDS)
    rows, links, unread, limit_wires, limit_starts = [], {}, {}, [], set()
    inside_repeaters = {"request": [], "response": []}
    for bank in banks:
        pins = {pin for name, pin in request if name == bank}
        if pins != request_bits | limit_bits:
            raise FigureError("%s: %s has request pins %d, expected %d" % (top_path, bank, len(pins),
                                                                          len(request_bits | limit_bits)))
        pins = {pin for name, pin in response if name == bank}
        if pins != response_bits:
            raise FigureError("%s: %s has response pins %d, expected %d" % (top_path, bank, len(pins),
                                                                           len(response_bits)))
        for bit in limit_bits:
            entry = request[bank, bit]
            limit_wires.append(entry["um"])
            limit_starts.add(entry["start"])
        lengths = {"request": [], "response": []}
        crossed = {"request": [], "response": []}
        top_repeaters = {"request": [], "response": []}
        neighbours = set()
        for link, bits, entries in (("request", request_bits, request), ("response", response_bits, response)):
            for bit in sorted(bits):
                entry = entries[bank, bit]
                where = "%s %s" % (bank, bit)
                if link == "request" and not re.match(r"(SDF|DFF)", entry["master"]):
                    raise FigureError("%s: the request starts at %s (%s), not at a register" % (
                        where, entry["start"], entry["master"]))
                if link == "response" and entry["loads"] == 0:
                    unread.setdefault(bank, []).append(bit)
                    continue
                total = entry["um"]
                if entry["crossing"]:
                    neighbour, inner = crossing_bit(entry["crossing"], link, feedthrough, where)
                    neighbours.add(neighbour)
                    total += inner["um"]
                    crossed[link].append(inner["um"])
                    inside_repeaters[link].append(len(inner["repeaters"]))
                lengths[link].append(total)
                top_repeaters[link].append(len(entry["repeaters"]))
        if not crossed["request"] and not crossed["response"]:
            place = "inner"
        elif len(crossed["request"]) == len(lengths["request"]) and len(crossed["response"]) == len(
                lengths["response"]) and len(neighbours) == 1:
            place = "outer"
        else:
            raise FigureError("%s: only some of its link bits cross a feedthrough" % bank)
        if not lengths["response"]:
            raise FigureError("%s: the hub reads none of its response bits" % bank)
        links[bank] = {"place": place, "neighbour": neighbours.pop() if neighbours else None}
        through = "%s / %s" % (whole(statistics.median(crossed["request"])),
                               whole(statistics.median(crossed["response"]))) if place == "outer" else "."
        rows.append([literal(bank), place,
                     "%s / %s" % (whole(statistics.median(lengths["request"])), whole(max(lengths["request"]))),
                     "%s / %s" % (whole(statistics.median(lengths["response"])), whole(max(lengths["response"]))),
                     through,
                     "%s / %s" % (whole(statistics.median(top_repeaters["request"])),
                                  whole(statistics.median(top_repeaters["response"])))])
    unread_fields = {}
    for bank, bits in unread.items():
        for bit in bits:
            field = bit.split("[")[0]
            unread_fields.setdefault(field, {}).setdefault(bank, 0)
            unread_fields[field][bank] += 1
    notes = []
    for field in sorted(unread_fields):
        per_bank = unread_fields[field]
        width = RESPONSE_FIELDS[field]
        if len(per_bank) == len(banks) and len(set(per_bank.values())) == 1:
            count = per_bank[banks[0]]
            notes.append("%s %s in any bank" % ("the %d bits of" % width if count == width else
                                                "%d of the %d bits of" % (count, width), literal(field)))
        else:
            notes.append("bits of %s in %s" % (literal(field), ", ".join(
                "%s (%d)" % (literal(bank), count) for bank, count in sorted(per_bank.items()))))
    read_count = {len(response_bits) - len(unread.get(bank, [])) for bank in banks}
    if notes:
        unread_text = "The hub never reads %s, so the response counts %s of its %d bits." % (
            " and ".join(notes), " or ".join(str(count) for count in sorted(read_count)), len(response_bits))
    else:
        unread_text = "The hub reads every one of the %d response bits." % len(response_bits)
    body = "\n\n".join([
        table(["Bank", "Place", "Request (um), median / longest", "Response (um), median / longest",
               "Feedthrough (um, median), request / response", "Repeaters at the top (median), request / response"],
              rows),
        "Each bank's request counts %d bits. %s" % (len(request_bits), unread_text),
        "Inside the inner bank, a feedthrough bit takes %s repeaters (median) on the request and %s on the "
        "response. The packet limit (%s, %d bits) is driven %s, and its wire at the top, from a register "
        "to a bank's pin, is up to %s um." % (
            whole(statistics.median(inside_repeaters["request"])) if inside_repeaters["request"] else "no",
            whole(statistics.median(inside_repeaters["response"])) if inside_repeaters["response"] else "no",
            literal(LIMIT_FIELD[0]), LIMIT_FIELD[1],
            "to all eight banks by one register a bit" if len(limit_starts) == LIMIT_FIELD[1]
            else "to the eight banks by %d registers" % len(limit_starts), whole(max(limit_wires)))])
    source = "the final databases ``%s`` and ``%s``" % (shown(build, os.path.join(build, "top", "final.odb")),
                                                        shown(build, os.path.join(build, "bank", "final.odb")))
    return ("links", source, body), links


# timing

def timing_sections(build, links):
    summaries = {mode: read_summary(build, mode) for mode in MODES}
    func = summaries["func"]
    banks = sorted(links)
    rows, path_rows = [], []
    for bank in banks:
        cells = [literal(bank)]
        for edge, stage, name in LINK_STAGES:
            if stage == "request_crossbar":
                entry = func["stages"].get((bank, stage))
            else:
                entry = func["boundaries"].get((bank, stage))
            if not entry or entry.get("delay") is None:
                raise FigureError("%s: no %s figures for %s" % (func["path"], name, bank))
            cells.append("%s / %s" % (one(entry["slack"]), one(entry["delay"])))
        holds = [func["boundaries"][bank, link]["fast_hold"] for link in ("request", "response")]
        cells.append("%s / %s" % (one(holds[0]), one(holds[1])))
        rows.append(cells)
        worst = [func["stages"][bank, "request_crossbar"]] + [func["boundaries"][bank, link]
                                                               for link in ("request", "response")]
        path_rows.append([literal(bank)] + ["%s to %s" % (literal(register(entry["start"])),
                                                          literal(register(entry["end"]))) for entry in worst])
    stage_rows = []
    least = []
    for edge, stage, name in INNER_STAGES:
        entries = []
        for bank in banks:
            entry = func["stages"].get((bank, stage))
            if not entry:
                raise FigureError("%s: no %s stage for %s" % (func["path"], stage, bank))
            entries.append((entry["slack"], bank, entry))
        worst_slack, worst_bank, worst = min(entries, key=lambda item: item[0])
        spread = max(item[0] for item in entries) - worst_slack
        stage_rows.append([edge, name, one(worst_slack), one(worst["delay"]), one(spread),
                           "%s to %s" % (literal(without_bank(register(worst["start"]), worst_bank)),
                                         literal(without_bank(register(worst["end"]), worst_bank)))])
        least.append((worst_slack, "the %s stage (edge %s)" % (name.replace("``", "") if stage != "sram" else "SRAM",
                                                              edge)))
    for bank in banks:
        least.append((func["stages"][bank, "request_crossbar"]["slack"], "the request crossbar stage of %s" % literal(bank)))
        for link in ("request", "response"):
            least.append((func["boundaries"][bank, link]["slack"], "the %s link of %s" % (link, literal(bank))))
    least_setup = min(least, key=lambda item: item[0])
    holds = [(func["boundaries"][bank, link]["fast_hold"], "the %s of %s" % (link, literal(bank)))
             for bank in banks for link in ("request", "response")]
    least_hold = min(holds, key=lambda item: item[0])
    pairs = [(bank, links[bank]["neighbour"]) for bank in banks if links[bank]["place"] == "outer"]
    outer_text = ""
    if pairs:
        gaps = {link: [func["boundaries"][inner, link]["slack"] - func["boundaries"][outer, link]["slack"]
                       for outer, inner in pairs] for link in ("request", "response")}
        outer_least = min(func["boundaries"][outer, link]["slack"] for outer, _ in pairs
                          for link in ("request", "response"))
        outer_text = ("Against the inner bank whose feedthrough it crosses, an outer bank's request link has %s ps "
                      "less slack and its response link %s ps less. The outer banks' links keep at least %s ps."
                      % (span(gaps["request"]), span(gaps["response"]), one(outer_least)))
    links_body = "\n\n".join([
        table(["Bank", "Request crossbar (edge 4), slack / delay", "Request link (edge 5), slack / delay",
               "Response link (edge 10), slack / delay", "Link hold at FF, request / response"], rows),
        "The worst path of each stage at SS:",
        table(["Bank", "Request crossbar", "Request link", "Response link"], path_rows)] + (
            [outer_text] if outer_text else []))
    stages_body = "\n\n".join([
        table(["Edge", "Stage", "Slack", "Delay", "Spread over the banks", "Worst path"], stage_rows),
        "The slack and delay are those of the worst of the eight copies, and the spread is how far the best copy's "
        "slack lies above it. %s The least setup slack "
        "is %s ps, at %s, and the least link hold is %s ps, on %s." % (
            "Every stage of the bank path (edges 4 to 10) meets setup at SS in all eight banks, and every link "
            "meets hold at FF." if least_setup[0] >= 0 and least_hold[0] >= 0
            else "Not every stage of the bank path (edges 4 to 10) meets setup at SS and hold at FF.",
            one(least_setup[0]), least_setup[1], one(least_hold[0]), least_hold[1])])
    mode_rows = []
    verdicts = []
    for mode in MODES:
        summary = summaries[mode]
        verdicts.append("%s %s" % (mode, summary["verdict"]))
        for check, corner, report in (("setup", "SS", "setup_SS.txt"), ("hold", "FF", "hold_FF.txt")):
            groups, full = read_paths(build, mode, report)
            worst_group = min(groups, key=lambda name: groups[name]["slack"])
            clock = full["clk"]
            mode_rows.append([mode, check, corner, "%s (%s)" % (one(summary["wns"][corner, check]), worst_group),
                              one(groups["clk"]["slack"]),
                              "%s to %s" % (literal(register(clock["start"])), literal(endpoint(groups["clk"]["end"])))])
            if abs(groups[worst_group]["slack"] - summary["wns"][corner, check]) > 0.05:
                raise FigureError("flat %s: the worst %s slack at %s is %.1f in the summary and %.2f in %s" % (
                    mode, check, corner, summary["wns"][corner, check], groups[worst_group]["slack"], report))
    modes_body = "\n\n".join([
        table(["Mode", "Check", "Corner", "Worst slack (group)", "Worst slack of ``clk``", "Worst path of ``clk``"],
              mode_rows),
        "Flat timing passed in both modes." if all(summaries[mode]["verdict"] == "passed" for mode in MODES)
        else "Flat timing ended %s." % " and ".join(verdicts)])
    netlists = []
    for level, key in (("top", "top_netlist"), ("bank", "bank_netlist")):
        names = {summaries[mode][key] for mode in MODES}
        if len(names) != 1:
            raise FigureError("the modes were timed on different %s netlists" % level)
        netlists.append(names.pop())
    parasitics = sorted({name for mode in MODES for pair in summaries[mode]["parasitics"].values() for name in pair})
    return [("links_timing", "the flat timing summary ``build/flat/func/summary.txt``", links_body),
            ("stages", "the flat timing summary ``build/flat/func/summary.txt``", stages_body),
            ("modes", "the flat timing reports ``build/flat/MODE/summary.txt``, ``setup_SS.txt`` and ``hold_FF.txt``",
             modes_body)], netlists, parasitics


def final_cells(build, level):
    path = need(os.path.join(build, level, "final.log"))
    with open(path) as handle:
        for line in handle:
            match = re.match(r"final: (\d+) cells,", line)
            if match:
                return int(match.group(1))
    raise FigureError("%s: no cell count line" % path)


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def source_section(build, netlists, parasitics):
    rows = []
    for level, netlist in zip(("top", "bank"), netlists):
        rows.append([level, literal(shown(build, netlist)), "``%s...``" % sha256(netlist)[:16], "{:,}".format(final_cells(build, level))])
    body = "\n\n".join([
        table(["Level", "Final netlist", "SHA-256", "Cells without taps and fill"], rows),
        "Flat timing read the parasitics %s." % ", ".join(literal(shown(build, name)) for name in parasitics)])
    return "source", "the flat timing summaries and the levels' final logs", body


# run

def find_commit(build, given):
    if given:
        return given
    checkout = os.path.dirname(build)
    try:
        top = subprocess.check_output(["git", "-C", checkout, "rev-parse", "--show-toplevel"], text=True,
                                      stderr=subprocess.DEVNULL).strip()
        if os.path.realpath(top) == os.path.realpath(checkout):
            return subprocess.check_output(["git", "-C", checkout, "rev-parse", "--short=7", "HEAD"],
                                           text=True).strip()
    except (OSError, subprocess.CalledProcessError):
        pass
    raise FigureError("no --commit given and %s is not the build folder of a git checkout" % build)


def run_name(build, commit):
    if os.path.isdir(os.path.join(build, "signoff-all")):
        return "``make signoff`` on commit ``%s``" % commit
    return "``make flat-timing`` on commit ``%s``" % commit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build")
    parser.add_argument("--commit")
    parser.add_argument("--wires", help="folder of the wire tables (default BUILD/bank_paths)")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    wires = os.path.abspath(options.wires or os.path.join(build, "bank_paths"))
    try:
        if not os.path.isdir(build):
            raise FigureError("no build folder %s" % build)
        commit = find_commit(build, options.commit)
        run = run_name(build, commit)
        link_part, links = link_section(build, wires)
        timing_parts, netlists, parasitics = timing_sections(build, links)
        parts = [source_section(build, netlists, parasitics), link_part] + timing_parts
    except FigureError as error:
        print("bank_paths_figures: FAIL: %s" % error, file=sys.stderr)
        return 1
    text = [".. Generated by scripts/bank_paths_figures.py (make bank-paths) from a build folder's flat timing",
            "   and final databases. Do not edit, but run it again after a whole sign-off run.",
            "",
            ".. begin run",
            "",
            "The figures below come from %s." % run,
            "",
            ".. end run",
            ""]
    for name, source, body in parts:
        text += [".. begin %s" % name, "", "From %s, read from %s." % (run, source), "", body, "",
                 ".. end %s" % name, ""]
    folder = os.path.dirname(os.path.abspath(options.output))
    handle = tempfile.NamedTemporaryFile("w", dir=folder, delete=False, suffix=".partial")
    with handle:
        handle.write("\n".join(text))
    os.replace(handle.name, options.output)
    print("bank_paths_figures: wrote %s from %s" % (options.output, run.replace("``", "")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
