#!/usr/bin/env python3
"""Checks the targets of the specification that sign-off does not measure.

Usage: check_targets.py [--build DIR] [--bench-log FILE] [--power FILE]

Each target prints one line with its figure and PASS, FAIL or MISSING. The
exit status is 1 unless every target passed.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_MAX_PCT = 35.0
OUTLINE_RATIO = (2.1, 2.3)
BANK_UTILIZATION_PCT = (60.0, 64.0)
LATENCY_MAX_CYCLES = 16
SRAM_MIN_MW = 3.0
BANK_SRAMS = 8
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
BLOCKS = ("fakeram", "bfc_bank")
ROW_HEIGHT_UM = 0.27


class Targets:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "MISSING": 0}

    def line(self, name, figure, bound, verdict):
        print("%-7s %-38s %-32s %s" % (verdict, name, figure, bound))
        self.counts[verdict] += 1

    def judge(self, name, figure, bound, passed):
        self.line(name, figure, bound, "PASS" if passed else "FAIL")

    def missing(self, name, path, bound):
        self.line(name, "no file " + path, bound, "MISSING")


def latest(paths):
    for path in paths:
        if os.path.exists(path):
            return path
    return None


def def_components(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.append(words[2])
    return masters


def def_outline(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        return None
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    return right - left, top - bottom


def def_core(path):
    scale = 1000.0
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y = int(words[3]) / scale, int(words[4]) / scale
                width = int(words[7]) * int(words[11]) / scale
                rows.append((x, y, x + width, y + ROW_HEIGHT_UM))
            elif line.startswith(("COMPONENTS ", "PINS ")):
                break
    if not rows:
        return None
    return (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[3] for row in rows) - min(row[1] for row in rows))


def slvt_share(masters):
    logic = [master for master in masters if not master.startswith(PHYSICAL_ONLY + BLOCKS)]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    return len(logic), slvt, 100.0 * slvt / len(logic) if logic else 100.0


def netlist_masters(path):
    masters = []
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign"}
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) not in skip:
                masters.append(match.group(1))
    return masters


def check_slvt(targets, build):
    bound = "<= %.0f%%" % SLVT_MAX_PCT
    for level in ("bfc_bank", "bfc_top"):
        path = os.path.join(build, "synth", level, "vt.txt")
        name = "SLVT share, %s synthesized" % level
        if not os.path.exists(path):
            targets.missing(name, path, bound)
            continue
        with open(path) as handle:
            match = re.search(r"cells (\d+) SLVT (\d+) share ([\d.]+)%", handle.read())
        if not match:
            targets.line(name, "unreadable " + path, bound, "MISSING")
            continue
        share = float(match.group(3))
        targets.judge(name, "%.1f%% (%s of %s)" % (share, match.group(2), match.group(1)), bound,
                      share <= SLVT_MAX_PCT)

    for level, folder in (("bfc_bank", "bank"), ("bfc_top", "top")):
        candidates = [os.path.join(build, folder, stage + ".def") for stage in ("final", "place")]
        path = latest(candidates)
        if path is None:
            targets.missing("SLVT share, %s placed" % level, candidates[-1], bound)
            continue
        cells, slvt, share = slvt_share(def_components(path))
        name = "SLVT share, %s %s" % (level, os.path.basename(path))
        targets.judge(name, "%.1f%% (%d of %d)" % (share, slvt, cells), bound, cells > 0 and share <= SLVT_MAX_PCT)


def check_outline(targets, build):
    bound = "%.1f to %.1f" % OUTLINE_RATIO
    candidates = [os.path.join(build, "top", stage + ".def") for stage in ("final", "place")]
    path = latest(candidates)
    if path is None:
        targets.missing("top outline, west-east : south-north", candidates[-1], bound)
        return
    outline = def_outline(path)
    if outline is None:
        targets.line("top outline, west-east : south-north", "no DIEAREA in " + path, bound, "MISSING")
        return
    width, height = outline
    ratio = width / height
    targets.judge("top outline, west-east : south-north", "%.3f (%.1f x %.1f um)" % (ratio, width, height), bound,
                  OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1])


def check_utilization(targets, build):
    bound = "%.0f%% to %.0f%%" % BANK_UTILIZATION_PCT
    name = "bank utilization at the floorplan"
    netlist = os.path.join(build, "synth", "bfc_bank", "bfc_bank.v")
    layout = latest([os.path.join(build, "bank", stage + ".def") for stage in ("place", "final")])
    if not os.path.exists(netlist):
        targets.missing(name, netlist, bound)
        return
    if layout is None:
        targets.missing(name, os.path.join(build, "bank", "place.def"), bound)
        return
    sizes = check_floorplan.read_sizes(check_floorplan.default_lefs())
    core = def_core(layout)
    masters = netlist_masters(netlist)
    unknown = sorted({master for master in masters if master not in sizes})
    if core is None or unknown:
        targets.line(name, "no rows" if core is None else "no LEF size for " + unknown[0], bound, "MISSING")
        return
    area = sum(sizes[master][0] * sizes[master][1] for master in masters)
    utilization = 100.0 * area / core
    targets.judge(name, "%.1f%% (%.0f of %.0f um2)" % (utilization, area, core), bound,
                  BANK_UTILIZATION_PCT[0] <= utilization <= BANK_UTILIZATION_PCT[1])

    # after placement, for the record only: repair adds cells
    placed = os.path.join(build, "bank", "place.def")
    if os.path.exists(placed):
        masters = def_components(placed)
        area = sum(sizes[master][0] * sizes[master][1] for master in masters
                   if master in sizes and not master.startswith("FILLER"))
        print("%-7s %-38s %.1f%%" % ("", "bank utilization after placement", 100.0 * area / def_core(placed)))


def check_latency(targets, log_path):
    bound = "one value, <= %d" % LATENCY_MAX_CYCLES
    name = "record-to-result latency, cycles"
    if not os.path.exists(log_path):
        targets.missing(name, log_path, bound)
        return
    with open(log_path) as log:
        lines = [line.strip() for line in log if not line.startswith("- ")]
    figures = [int(match.group(1)) for line in lines
               for match in [re.match(r"FIGURE latency_cycles (\d+)$", line)] if match]
    if not figures:
        targets.line(name, "no FIGURE latency_cycles in " + log_path, bound, "MISSING")
        return
    # The workload fails unless every bank answered at the one fixed latency.
    passed_bench = bool(lines) and lines[-1] == "BENCH PASS"
    figure = "%d (%s)" % (figures[-1], "bench passed" if passed_bench else "bench did not pass")
    targets.judge(name, figure, bound, passed_bench and len(set(figures)) == 1 and figures[-1] <= LATENCY_MAX_CYCLES)


def check_sram_power(targets, path):
    bound = ">= %.0f mW each, %d" % (SRAM_MIN_MW, BANK_SRAMS)
    name = "SRAM power in the bank's power run"
    if not os.path.exists(path):
        targets.missing(name, path, bound)
        return
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if "cell" not in header or "total_w" not in header:
        targets.line(name, "no cell or total_w column in " + path, bound, "MISSING")
        return
    cell, total = header.index("cell"), header.index("total_w")
    milliwatts = sorted(float(row[total]) * 1e3 for row in rows if row[cell].startswith("fakeram"))
    if not milliwatts:
        targets.judge(name, "no SRAM rows", bound, False)
        return
    figure = "%d SRAMs, %.2f to %.2f mW" % (len(milliwatts), milliwatts[0], milliwatts[-1])
    targets.judge(name, figure, bound, len(milliwatts) == BANK_SRAMS and milliwatts[0] >= SRAM_MIN_MW)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--bench-log")
    parser.add_argument("--power")
    options = parser.parse_args()
    bench_log = options.bench_log or os.path.join(options.build, "tb", "workload.log")
    power = options.power or os.path.join(options.build, "signoff", "bfc_bank", "power", "instances.tsv")

    targets = Targets()
    check_slvt(targets, options.build)
    check_outline(targets, options.build)
    check_utilization(targets, options.build)
    check_latency(targets, bench_log)
    check_sram_power(targets, power)
    counts = targets.counts
    print("targets: %d PASS, %d FAIL, %d MISSING" % (counts["PASS"], counts["FAIL"], counts["MISSING"]))
    return 0 if counts["FAIL"] == 0 and counts["MISSING"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
