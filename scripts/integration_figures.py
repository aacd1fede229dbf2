#!/usr/bin/env python3
"""Writes the measured tables of the integration notes from a build folder.

Usage: integration_figures.py BUILD [--commit SHA] [--output FILE]
"""

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys

LEVELS = ("bfc_top", "bfc_bank")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SRAM_CELL = "fakeram_256x128"
PIPELINES_PER_CHIP = 4
ARRIVAL_TOLERANCE_PS = 0.5
DEFAULT_OUTPUT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "doc",
                                               "integration_figures.rst"))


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


def ps(value_ns):
    return value_ns * 1000.0


def load_report(build, level):
    path = need(os.path.join(build, "signoff", level, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
        report["verdict"], report["figures"], report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise FigureError("%s: unreadable report (%s)" % (path, error))
    return report


def report_figure(report, name, path):
    value = report["figures"].get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise FigureError("%s: no figure %s" % (path, name))
    return float(value)


def check_items(report, check, path):
    entry = report["checks"].get(check)
    if not entry or not entry.get("items"):
        raise FigureError("%s: no items in check %s" % (path, check))
    return {item["name"]: item for item in entry["items"]}


# timing tables written by sign-off's timer

class TimingTable:
    def __init__(self, path):
        self.path = path
        self.sinks = collections.defaultdict(list)
        self.sink_clock = {}
        self.ports = {}
        self.registers = []
        self.delays = {}
        self.loads = {}
        self.drivers = {}
        self.bounds = []
        self.slacks = []
        self.periods = {}
        self.read()

    def fail(self, line_number, message):
        raise FigureError("%s:%d: %s" % (self.path, line_number, message))

    def read(self):
        ended = False
        with open(need(self.path)) as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "sink":
                    if len(fields) != 4:
                        self.fail(line_number, "sink line with %d fields" % len(fields))
                    arrival = ps(number(fields[3], "%s:%d" % (self.path, line_number)))
                    self.sinks[fields[1]].append(arrival)
                    self.sink_clock[fields[2]] = fields[1]
                elif kind == "port":
                    if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                        self.fail(line_number, "port line does not parse")
                    self.ports[fields[1]] = fields[2]
                elif kind == "register":
                    if len(fields) < 2:
                        self.fail(line_number, "register line does not parse")
                    self.registers.append(fields[1])
                elif kind == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min"):
                        self.fail(line_number, "slack line does not parse")
                    value = ps(number(fields[4], "%s:%d" % (self.path, line_number)))
                    self.slacks.append((fields[1], value, fields[5], fields[6]))
                elif kind == "clock":
                    if len(fields) < 3:
                        self.fail(line_number, "clock line does not parse")
                    self.periods[fields[1]] = ps(number(fields[2], "%s:%d" % (self.path, line_number)))
                elif kind == "sdc":
                    self.read_constraint(fields, line_number)
                elif kind == "end":
                    ended = True
        if not ended:
            raise FigureError("%s: no end line, the report was cut short" % self.path)
        if not self.sinks or not self.ports:
            raise FigureError("%s: no clock sinks or ports" % self.path)

    def read_constraint(self, fields, line_number):
        command = fields[1] if len(fields) > 1 else ""
        where = "%s:%d" % (self.path, line_number)
        objects = fields[-1].split()
        if command in ("set_input_delay", "set_output_delay"):
            if len(fields) < 4 or not objects[0].startswith("ports:"):
                self.fail(line_number, "%s does not parse" % command)
            value = ps(number(fields[2], where))
            clock = None
            if "-clock" in fields:
                clock = fields[fields.index("-clock") + 1].replace("clocks:", "")
            sides = [side for side in ("min", "max") if "-" + side in fields] or ["min", "max"]
            for item in objects:
                port = item.replace("ports:", "")
                entry = self.delays.setdefault(port, {"clock": clock})
                for side in sides:
                    entry[side] = value
        elif command == "set_load":
            if "-pin_load" not in fields:
                self.fail(line_number, "set_load does not parse")
            value = number(fields[fields.index("-pin_load") + 1], where)
            for item in objects:
                self.loads[item.replace("ports:", "")] = value
        elif command == "set_driving_cell":
            if "-lib_cell" not in fields:
                self.fail(line_number, "set_driving_cell does not parse")
            cell = fields[fields.index("-lib_cell") + 1]
            for item in objects:
                self.drivers[item.replace("ports:", "")] = cell
        elif command == "set_max_delay" and "-from" in fields:
            sources = fields[fields.index("-from") + 1].split()
            if sources and sources[0].startswith("ports:"):
                value = ps(number(fields[-1], where))
                self.bounds.append(([item.replace("ports:", "") for item in sources], value))


def load_timing(build, level):
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(build, "signoff", level, "timing", mode, corner, "sta.tsv")
            tables[mode, corner] = TimingTable(path)
    return tables


# port names

def split_port(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def ranges(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return spans


def family(base):
    return base.rsplit("_", 1)[0] if "_" in base else base


def port_names(ports, all_ports):
    by_base = collections.defaultdict(list)
    for port in ports:
        base, index = split_port(port)
        by_base[base].append(index)
    width = collections.Counter(split_port(port)[0] for port in all_ports)
    complete = {base for base, indices in by_base.items() if len(indices) == width[base]}
    members = collections.defaultdict(set)
    for base in width:
        members[family(base)].add(base)
    names = []
    shown = set()
    for base in sorted(by_base):
        group = family(base)
        if len(members[group]) > 1 and members[group] <= complete:
            if group not in shown:
                names.append("``%s_*``" % group)
                shown.add(group)
            continue
        indices = by_base[base]
        if indices == [None]:
            names.append("``%s``" % base)
        elif base in complete and len(ranges(indices)) == 1:
            names.append("``%s[%d:0]``" % (base, width[base] - 1))
        else:
            text = ",".join("%d" % high if low == high else "%d:%d" % (high, low)
                            for low, high in reversed(ranges(indices)))
            names.append("``%s[%s]``" % (base, text))
    return ", ".join(names)


# rst output

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(name, source, body):
    return name, source, body


def one(value, digits=1):
    return "%.*f" % (digits, value)


def signed(value):
    return "%+.1f" % value


def grouped(value):
    return "{:,}".format(value)


# pins of the top's DEF

def read_pins(build):
    path = need(os.path.join(build, "top", "final.def"))
    scale = None
    die = None
    pins = []
    inside = False
    current = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise FigureError("%s:%d: DIEAREA does not parse" % (path, line_number))
                die = [int(value) for value in values]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    current = {"name": words[1], "layers": [], "place": None, "special": "SPECIAL" in words}
                    pins.append(current)
                elif current is not None and "LAYER" in words:
                    current["layers"].append(words[words.index("LAYER") + 1])
                elif current is not None and ("PLACED" in words or "FIXED" in words):
                    values = re.findall(r"-?\d+", line)
                    if len(values) < 2:
                        raise FigureError("%s:%d: pin place does not parse" % (path, line_number))
                    current["place"] = (int(values[0]), int(values[1]))
    if scale is None or die is None or not pins:
        raise FigureError("%s: no units, die area or PINS section" % path)
    for pin in pins:
        if not pin["layers"] or pin["place"] is None:
            raise FigureError("%s: pin %s has no layer or place" % (path, pin["name"]))
    return scale, die, pins


def pin_section(build):
    scale, die, pins = read_pins(build)
    left, bottom, right, top = die
    groups = collections.OrderedDict()
    for pin in pins:
        if pin["special"]:
            continue
        x, y = pin["place"]
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > scale:
            raise FigureError("pin %s stands %.3f um inside the die" % (pin["name"], distances[edge] / scale))
        base = split_port(pin["name"])[0]
        groups.setdefault((edge, base), []).append(pin)
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, base), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        along = [pin["place"][1] if edge in ("west", "east") else pin["place"][0] for pin in members]
        layers = collections.Counter(pin["layers"][0] for pin in members)
        span = one(min(along) / scale, 3)
        if len(members) > 1:
            span += " to " + one(max(along) / scale, 3)
        rows.append([edge, "``%s``" % base, grouped(len(members)),
                     ", ".join("%s %d" % (layer, count) for layer, count in sorted(layers.items())), span])
    supplies = [pin for pin in pins if pin["special"]]
    supply_rows = []
    for pin in supplies:
        layers = collections.Counter(pin["layers"])
        supply_rows.append(["``%s``" % pin["name"],
                            ", ".join("%s %d" % (layer, count) for layer, count in sorted(layers.items()))])
    width = (right - left) / scale
    height = (top - bottom) / scale
    body = "\n\n".join([
        table(["Edge", "Port", "Pins", "Layers", "Pin centres along the edge (um)"], rows),
        "The die is %s x %s um. Supply pin shapes by layer:" % (one(width, 3), one(height, 3)),
        table(["Net", "Shapes"], supply_rows)])
    return section("pins", "the top's DEF, ``build/top/final.def``", body)


# clocks

def clock_section(build, reports, timing):
    rows = []
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        clocks = sorted(timing[level]["func", "SS"].sinks)
        for clock in clocks:
            for mode in MODES:
                means = []
                skews = []
                count = None
                for corner in CORNERS:
                    arrivals = timing[level][mode, corner].sinks.get(clock)
                    if not arrivals:
                        raise FigureError("%s: no sinks of %s in %s at %s" % (level, clock, mode, corner))
                    mean = statistics.fmean(arrivals)
                    figure = "clock_arrival_%s_%s_%s_ns" % (clock, mode, corner)
                    stated = ps(report_figure(reports[level], figure, path))
                    if abs(mean - stated) > ARRIVAL_TOLERANCE_PS:
                        raise FigureError("%s: mean arrival of %s (%s, %s) is %.1f ps in the timing table and %.1f ps "
                                          "in the report" % (level, clock, mode, corner, mean, stated))
                    means.append(one(mean))
                    skews.append(one(max(arrivals) - min(arrivals)))
                    count = len(arrivals)
                rows.append([level, "``%s``" % clock, mode, grouped(count), " / ".join(means), " / ".join(skews)])
    arrival = table(["Level", "Clock", "Mode", "Sinks", "Insertion delay, SS / TT / FF (ps)",
                     "Skew, SS / TT / FF (ps)"], rows)

    port_rows = []
    slews = []
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        items = check_items(reports[level], "clocks", path)
        for clock in sorted(timing[level]["func", "SS"].sinks):
            values = []
            bar = None
            for corner in CORNERS:
                name = "port_skew/func/%s/%s" % (corner, clock)
                if name not in items:
                    raise FigureError("%s: no clocks item %s" % (path, name))
                match = re.match(r"([\d.eE+-]+) ns \(at most ([\d.eE+-]+)\)", items[name]["text"])
                if not match:
                    raise FigureError("%s: clocks item %s does not parse" % (path, name))
                values.append(one(ps(float(match.group(1)))))
                bar = ps(float(match.group(2)))
            port_rows.append([level, "``%s``" % clock, " / ".join(values), one(bar)])
        slew_item = items.get("slew/func/TT")
        match = re.match(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+);", slew_item["text"]) if slew_item else None
        if not match:
            raise FigureError("%s: no clocks item slew/func/TT that parses" % path)
        slews.append("%s ps at ``%s`` (at most %s ps)" % (match.group(1), level, match.group(2)))
    ports = table(["Level", "Clock", "Port registers from the mean, SS / TT / FF (ps)", "Bar (ps)"], port_rows)

    latches = [name for name in timing["bfc_top"]["func", "SS"].registers if name.startswith("scan_lockup_")]
    body = "\n\n".join([
        arrival,
        "Insertion delay is the mean arrival at the level's own registers, from its clock pin, after "
        "extraction, and skew is the latest arrival less the earliest. The top's sinks include its %d "
        "lockup latches but not the registers inside the banks, and the bank's rows start at the bank's "
        "own ``clk`` pin." % len(latches),
        ports,
        "The worst clock slew at TT is %s." % " and ".join(slews)])
    return section("clocks", "the clock arrival figures and the clocks check of "
                   "``build/signoff/LEVEL/report.json`` and the sink lines of "
                   "``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``", body)


# port budgets

def budget_rows(level, timing, mode):
    tables = [timing[mode, corner] for corner in CORNERS]
    reference = tables[0]
    for other in tables[1:]:
        if other.delays != reference.delays or other.loads != reference.loads:
            raise FigureError("%s: the port constraints of mode %s differ between corners (%s and %s)"
                              % (level, mode, reference.path, other.path))
    bounded = {port for ports, value in reference.bounds for port in ports}
    groups = collections.OrderedDict()
    for port, entry in sorted(reference.delays.items()):
        if port in bounded:
            continue
        if port not in reference.ports:
            raise FigureError("%s: constrained port %s is not a port" % (reference.path, port))
        direction = reference.ports[port]
        if "min" not in entry or "max" not in entry:
            raise FigureError("%s: port %s has no min or max delay" % (reference.path, port))
        side = reference.drivers.get(port, ".") if direction == "input" else one(reference.loads.get(port, 0.0))
        key = (direction, entry["clock"], entry["max"], entry["min"], side)
        groups.setdefault(key, []).append(port)
    setup = timing[mode, "SS"].slacks
    hold = timing[mode, "FF"].slacks
    rows = []
    for (direction, clock, maximum, minimum, side), ports in groups.items():
        members = set(ports)
        worst_setup = [value for kind, value, end, start in setup
                       if kind == "max" and (end in members or start in members)]
        worst_hold = [value for kind, value, end, start in hold
                      if kind == "min" and (end in members or start in members)]
        rows.append((direction, clock, maximum, minimum, side, ports,
                     min(worst_setup) if worst_setup else None, min(worst_hold) if worst_hold else None))
    return rows, reference


def budget_section(timing):
    bodies = []
    for level in LEVELS:
        rows = []
        bounds = []
        for mode in MODES:
            mode_rows, reference = budget_rows(level, timing[level], mode)
            periods = reference.periods
            for direction, clock, maximum, minimum, side, ports, setup, hold in mode_rows:
                share = "." if clock not in periods else one(100.0 * maximum / periods[clock]) + "%"
                rows.append([mode, port_names(ports, reference.ports), "in" if direction == "input" else "out",
                             "``%s``" % clock if clock else ".", one(maximum), one(minimum), share, side,
                             signed(setup) if setup is not None else ".", signed(hold) if hold is not None else "."])
            for ports, value in reference.bounds:
                slacks = [slack for kind, slack, end, start in timing[level][mode, "SS"].slacks
                          if kind == "max" and start in ports]
                bounds.append([mode, ", ".join("``%s``" % port for port in sorted(ports)), one(value),
                               signed(min(slacks)) if slacks else "."])
        text = [table(["Mode", "Ports", "Dir", "Clock", "Max (ps)", "Min (ps)", "Share", "Driver or load (fF)",
                       "Setup slack, SS (ps)", "Hold slack, FF (ps)"], rows)]
        if bounds:
            text.append("Asynchronous pins have a bound from the pin instead of a budget:")
            text.append(table(["Mode", "Ports", "Max delay (ps)", "Slack, SS (ps)"], bounds))
        bodies.append((level, "\n\n".join(text)))
    intro = ("Max and min are the external delays as applied, counted from the mean arrival of the clock at the "
             "level's own registers, and share is max over the clock's period. The slack columns give the worst "
             "endpoint whose worst path starts or ends at one of the ports, so they show what the level leaves "
             "unused of its side of each budget.")
    body = "\n\n".join([intro] + ["``%s``:\n\n%s" % (level, text) for level, text in bodies])
    return section("budgets", "the constraint and slack lines of ``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv`` "
                   "(constraints at SS, checked equal at TT and FF)", body)


# IR drop

def ir_section(build, reports):
    rows = []
    drops = collections.defaultdict(float)
    limits = {}
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        items = check_items(reports[level], "ir", path)
        for name in sorted(items):
            if not name.startswith("drop/"):
                continue
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             items[name]["text"])
            if not match:
                raise FigureError("%s: ir item %s does not parse" % (path, name))
            net = name.split("/", 1)[1]
            drop, limit, millivolts = (float(match.group(index)) for index in (1, 2, 3))
            drops[net] += drop
            limits[level] = limit
            rows.append([level, net, one(drop, 2) + "%", one(millivolts), one(limit, 1) + "%",
                         "``%s`` (%s, %s)" % (match.group(4), match.group(5), match.group(6))])
    if len(limits) != len(LEVELS):
        raise FigureError("the ir check lacks a drop item at one level")
    total_limit = sum(limits.values())
    for net in sorted(drops):
        rows.append(["both, added", net, one(drops[net], 2) + "%", ".", one(total_limit, 1) + "%", "."])
    notes = reports["bfc_top"]["checks"]["ir"].get("notes") or []
    text = table(["Level", "Net", "Static drop", "mV", "Limit", "Worst point"], rows)
    if notes:
        text += "\n\nThe top's analysis: %s." % "; ".join(notes)
    return section("ir", "the ir check of ``build/signoff/LEVEL/report.json``", text)


# power

def power_section(build, reports):
    bank_path = os.path.join(build, "signoff", "bfc_bank", "report.json")
    top_path = os.path.join(build, "signoff", "bfc_top", "report.json")
    bank_total = report_figure(reports["bfc_bank"], "power_mw", bank_path)
    top_total = report_figure(reports["bfc_top"], "power_mw", top_path)
    top_macros = report_figure(reports["bfc_top"], "macro_power_mw", top_path)
    top_clock = report_figure(reports["bfc_top"], "clock_power_mw", top_path)
    bank_clock = report_figure(reports["bfc_bank"], "clock_power_mw", bank_path)
    runs = []
    for level, path in (("bfc_bank", bank_path), ("bfc_top", top_path)):
        items = check_items(reports[level], "power", path)
        match = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", items.get("total", {}).get("text", ""))
        if not match:
            raise FigureError("%s: power item total does not parse" % path)
        runs.append(match.groups())
    if runs[0] != runs[1]:
        raise FigureError("the two levels' power comes from different runs: %s and %s" % (runs[0], runs[1]))
    instances = need(os.path.join(build, "signoff", "bfc_bank", "power", "instances.tsv"))
    srams = []
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise FigureError("%s: unexpected header %s" % (instances, header))
        column = header.index("total_w")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise FigureError("%s:%d: line does not parse" % (instances, line_number))
            if fields[1] == SRAM_CELL:
                srams.append(1000.0 * number(fields[column], "%s:%d" % (instances, line_number)))
    if not srams:
        raise FigureError("%s: no %s instances" % (instances, SRAM_CELL))
    srams.sort()
    banks = round(top_macros / bank_total)
    rows = [
        ["``bfc_bank``", one(bank_total, 2), "%d SRAMs, %s to %s each, %s together" % (
            len(srams), one(srams[0], 2), one(srams[-1], 2), one(sum(srams), 2)), one(bank_clock, 2)],
        ["``bfc_top``, one pipeline", one(top_total, 2), "%d banks %s, the top's own cells %s" % (
            banks, one(top_macros, 2), one(top_total - top_macros, 2)), one(top_clock, 2)],
        ["%d pipelines" % PIPELINES_PER_CHIP, "{:,.1f}".format(PIPELINES_PER_CHIP * top_total), ".", "."],
    ]
    body = table(["Level", "Total (mW)", "Parts (mW)", "Clock tree (mW)"], rows)
    body += ("\n\nBoth levels take the activity of the testbench run ``%s`` in mode %s at corner %s. "
             "The top counts each bank with the bank's own total." % runs[0])
    return section("power", "the power figures of ``build/signoff/LEVEL/report.json`` and "
                   "``build/signoff/bfc_bank/power/instances.tsv``", body)


# scan chains

def read_shift_log(path):
    chains = {}
    verdict = None
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith("SCAN"):
                continue
            match = re.match(r"SCAN chain (\d+) length (\d+) expected (\d+) polarity (\w+) expected (\w+) "
                             r"unknown (\d+) mismatches (\d+) (PASS|FAIL)$", line.strip())
            if match:
                chains[int(match.group(1))] = {"length": int(match.group(2)), "listed": int(match.group(3)),
                                               "polarity": match.group(4), "status": match.group(8)}
            elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
                verdict = line.split()[1]
            else:
                raise FigureError("%s:%d: scan line does not parse" % (path, line_number))
    if verdict is None or not chains:
        raise FigureError("%s: no chains or no verdict" % path)
    return chains, verdict


def read_chain_list(path):
    chains = collections.defaultdict(list)
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise FigureError("%s:%d: chain line does not parse" % (path, line_number))
            chains[int(words[0])].append((int(words[1]), words[2].replace("\\", "")))
    for chain in chains.values():
        chain.sort()
    return chains


def scan_section(build, timing):
    top_chains, top_verdict = read_shift_log(os.path.join(build, "checks", "scan_top", "sim.log"))
    bank_chains, bank_verdict = read_shift_log(os.path.join(build, "checks", "scan_bank", "sim.log"))
    top_list = read_chain_list(os.path.join(build, "top", "stitch_chains.txt"))
    bank_list = read_chain_list(os.path.join(build, "bank", "scan_chains.txt"))
    bank_chain_of = {flop: chain for chain, flops in bank_list.items() for position, flop in flops}
    sink_clock = timing["bfc_top"]["func", "SS"].sink_clock
    if sorted(top_chains) != sorted(top_list):
        raise FigureError("the top's shift log and chain list name different chains")
    rows = []
    for chain in sorted(top_list):
        flops = [flop for position, flop in top_list[chain]]
        in_bank = [index for index, flop in enumerate(flops) if "/" in flop]
        clocks = {sink_clock.get(flop + "/CLK") for flop in flops if "/" not in flop}
        if None in clocks or len(clocks) != 1:
            raise FigureError("chain %d: its top flops have clocks %s in the timing table" % (chain, clocks))
        if in_bank:
            first, last = in_bank[0], in_bank[-1]
            bank = flops[first].split("/", 1)[0]
            bank_chains_here = {bank_chain_of.get(flop.split("/", 1)[1]) for flop in flops[first:last + 1]}
            if last - first + 1 != len(in_bank) or None in bank_chains_here or len(bank_chains_here) != 1:
                raise FigureError("chain %d: its bank flops are not one bank chain" % chain)
            through = "``%s`` chain %d (%s)" % (bank, bank_chains_here.pop(), grouped(len(in_bank)))
            before, after = grouped(first), grouped(len(flops) - last - 1)
        else:
            through, before, after = ".", grouped(len(flops)), "0"
        measured = top_chains[chain]
        rows.append(["%d" % chain, "``%s``" % clocks.pop(), before, through, after,
                     grouped(measured["length"]), measured["polarity"], measured["status"]])
    bank_rows = [["%d" % chain, grouped(value["length"]), value["polarity"], value["status"]]
                 for chain, value in sorted(bank_chains.items())]
    latches = [name for name in timing["bfc_top"]["func", "SS"].registers if name.startswith("scan_lockup_")]
    latch_clocks = {sink_clock.get(name) for name in latches}
    body = "\n\n".join([
        table(["Chain", "Clock", "Top flops first", "Then the bank chain (flops)", "Top flops last",
               "Length, measured", "At ``scan_out``", "Shift test"], rows),
        "The top's shift test ended %s and the bank's %s. The bank's own chains:" % (top_verdict, bank_verdict),
        table(["Bank chain", "Length, measured", "At ``scan_out``", "Shift test"], bank_rows),
        "The top holds %d lockup latches (``scan_lockup_in*`` and ``scan_lockup_out*``) on ``%s``." % (
            len(latches), "``, ``".join(sorted(clock for clock in latch_clocks if clock)))])
    return section("scan", "the shift simulations ``build/checks/scan_top/sim.log`` and "
                   "``build/checks/scan_bank/sim.log`` and the chain lists ``build/top/stitch_chains.txt`` and "
                   "``build/bank/scan_chains.txt``", body)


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


def run_name(build, commit, reports):
    verdicts = " and ".join("``%s`` %s" % (level, reports[level]["verdict"]) for level in LEVELS)
    steps = os.path.join(build, "signoff-all")
    if not os.path.isdir(steps):
        return "the sign-off runs on commit ``%s``" % commit, "gave %s" % verdicts
    results = []
    for name in sorted(os.listdir(steps)):
        if name.endswith(".result"):
            with open(os.path.join(steps, name)) as handle:
                results.append(handle.read().strip())
    detail = "passed %d of its %d steps, with the sign-off verdicts %s" % (results.count("PASS"), len(results),
                                                                        verdicts)
    return "``make signoff`` on commit ``%s``" % commit, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build")
    parser.add_argument("--commit")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    options = parser.parse_args()
    build = os.path.abspath(options.build)
    try:
        if not os.path.isdir(build):
            raise FigureError("no build folder %s" % build)
        commit = find_commit(build, options.commit)
        reports = {level: load_report(build, level) for level in LEVELS}
        timing = {level: load_timing(build, level) for level in LEVELS}
        parts = [pin_section(build), clock_section(build, reports, timing), budget_section(timing),
                 ir_section(build, reports), power_section(build, reports), scan_section(build, timing)]
    except FigureError as error:
        print("integration_figures: FAIL: %s" % error, file=sys.stderr)
        return 1
    run, detail = run_name(build, commit, reports)
    text = [".. Generated by scripts/integration_figures.py from a build folder. Do not edit, but run",
            "   python3 scripts/integration_figures.py BUILD again after a whole sign-off run.",
            "",
            ".. begin run",
            "",
            "%s %s." % (run[0].upper() + run[1:], detail),
            "",
            ".. end run",
            ""]
    for name, source, body in parts:
        text += [".. begin %s" % name, "", "From %s, read from %s." % (run, source), "", body, "",
                 ".. end %s" % name, ""]
    with open(options.output, "w") as handle:
        handle.write("\n".join(text))
    print("integration_figures: wrote %s from %s" % (options.output, run.replace("``", "")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
