#!/usr/bin/env python3
"""Checks a placed or routed level against its floorplan.

Usage: check_floorplan.py LEVEL DEF [LEF ...]

The cell LEFs default to the ASAP7 views under $FLOW_HOME. Every figure is
printed, and the exit status is 1 if any of them misses its bound.
"""

import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# The placed utilization bound is the project's own guard, not a limit of the
# specification, which sets only the 62% that the floorplan starts from
# (check_targets.py judges that one). It keeps room for the clock tree, the
# scan enable tree and the hold buffers that come after placement, and counts
# the tie cells that hold SI until stitching. It was 68.0% through release
# 1.1, whose bank placed at 68.0%. Release 1.2's RTL adds 747 cells, and its
# bank places at 68.3% at both grades; those banks routed with no violation
# and passed sign-off at both grades, so the bound is 68.5% since then.
BANK = {
    "utilization_max_pct": 68.5,
    "slvt_max_pct": 35.0,
    "top_layer": "M6",
    "pin_layers": {"M4", "M6"},
    "pin_reach_um": 80.0,
    "macro_count": 8,
    "bottom_keepout_um": 1.08,
    "reserve_um": 1.08,
    "reserve_fill_max_pct": 50.0,
}

EAST_PREFIXES = ("req_", "rsp_", "ft_req_in", "ft_rsp_out", "clk", "rst_n", "scan_")
WEST_PREFIXES = ("ft_req_out", "ft_rsp_in")


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
    return [os.path.join(platform, name) for name in names]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise SystemExit("check_floorplan: no DIEAREA in %s" % path)
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, int(count_y)))
    design["rows"] = rows

    components = []
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components.append((name.replace("\\", ""), master, place))
    design["components"] = components

    pins = []
    for words in statements(text, "PINS"):
        name = words[1].replace("\\", "")
        layer = None
        place = None
        use = "SIGNAL"
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "USE":
                use = words[index + 1]
        pins.append((name, layer, place, use))
    design["pins"] = pins

    layers = set()
    for section in ("NETS", "SPECIALNETS"):
        used = set()
        for words in statements(text, section):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1] in LAYER_ORDER:
                    used.add(words[index + 1])
        design[section.lower() + "_layers"] = used
        layers |= used
    return design


def box(place, size, orient):
    x, y = place[0], place[1]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, passed, bound):
        print("%-34s %-22s %-6s %s" % (name, value, "ok" if passed else "MISS", bound))
        if not passed:
            self.misses += 1


def check_bank(design, sizes, report):
    limits = BANK
    die = design["die"]
    rows = design["rows"]
    if not rows:
        report.figure("rows", 0, False, "rows in the DEF")
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] + 0.27 * row[3] for row in rows))

    macros = []
    cells = []
    missing = set()
    for name, master, place in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        if place is None:
            report.figure("placed " + name, "unplaced", False, "every instance placed")
            continue
        outline = box(place, sizes[master], place[2])
        if master.startswith("fakeram"):
            macros.append((name, master, place[2], outline))
        else:
            cells.append((name, master, outline))
    report.figure("masters without a LEF size", len(missing), not missing, "0")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = sum((outline[2] - outline[0]) * (outline[3] - outline[1]) for _, _, outline in cells)
    macro_area = sum((outline[2] - outline[0]) * (outline[3] - outline[1]) for _, _, _, outline in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.figure("die um", "%.3f x %.3f" % (die[2] - die[0], die[3] - die[1]), True, "")
    report.figure("core area um2", "%.1f" % core_area, True, "")
    report.figure("macro area um2", "%.1f" % macro_area, True, "")
    report.figure("cell area um2", "%.1f" % cell_area, True, "taps and ties included")
    report.figure("utilization pct", "%.1f" % utilization, utilization <= limits["utilization_max_pct"],
                  "<= %.1f" % limits["utilization_max_pct"])

    # macros
    report.figure("macros", len(macros), len(macros) == limits["macro_count"], "== %d" % limits["macro_count"])
    wrong = []
    for name, master, orient, outline in macros:
        lowered = name.lower()
        if "key" in lowered:
            wanted = "FN"
        elif "count" in lowered:
            wanted = "N"
        else:
            wanted = None
        if orient != wanted:
            wrong.append("%s %s" % (name, orient))
    report.figure("macro orientations", "%d wrong" % len(wrong), not wrong, "key MY (FN), counter R0 (N)")
    for entry in wrong:
        print("    wrong orientation: %s" % entry)
    if macros:
        tops = [outline[3] for _, _, _, outline in macros]
        gap = core[3] - min(tops)
        report.figure("macro gap to the north core edge", "%.3f um" % gap, -0.001 <= gap < 0.27, "< one row")
        facing = 0
        for _, _, orient, outline in macros:
            pin_x = outline[2] if orient == "FN" else outline[0]
            partner = [other for _, _, other_orient, other in macros
                       if other is not outline and other_orient != orient
                       and abs((other[0] if other_orient == "N" else other[2]) - pin_x) < 14.0]
            facing += 1 if partner else 0
        report.figure("macros facing a partner", facing, facing == len(macros), "== %d" % len(macros))

    # keep-outs
    inside = [name for name, _, outline in cells
              if any(overlap(outline, macro[3]) > 1e-6 for macro in macros)]
    report.figure("cells on macros", len(inside), not inside, "0")
    below = []
    for name, _, outline in cells:
        for _, _, _, macro in macros:
            strip = (macro[0], macro[1] - limits["bottom_keepout_um"], macro[2], macro[1])
            if overlap(outline, strip) > 1e-6:
                below.append(name)
                break
    report.figure("cells in the keep-out under macros", len(below), not below, "0")
    reserve_area = 0.0
    reserve_used = 0.0
    for _, _, orient, macro in macros:
        if orient == "FN":
            strip = (macro[2], macro[1], macro[2] + limits["reserve_um"], macro[3])
        else:
            strip = (macro[0] - limits["reserve_um"], macro[1], macro[0], macro[3])
        reserve_area += (strip[2] - strip[0]) * (strip[3] - strip[1])
        reserve_used += sum(overlap(outline, strip) for _, _, outline in cells)
    fill = 100.0 * reserve_used / reserve_area if reserve_area else 100.0
    report.figure("hold reserve filled pct", "%.1f" % fill, fill <= limits["reserve_fill_max_pct"],
                  "<= %.1f" % limits["reserve_fill_max_pct"])

    # pins
    east = die[2]
    west = die[0]
    wrong_side = []
    wrong_layer = []
    highest = 0.0
    heights = {}
    signal_pins = [pin for pin in design["pins"] if pin[3] not in ("POWER", "GROUND")]
    for name, layer, place, _ in signal_pins:
        if place is None:
            wrong_side.append(name + " unplaced")
            continue
        x, y = place
        if name.startswith(WEST_PREFIXES):
            side_ok = abs(x - west) < 0.5
        elif name.startswith(EAST_PREFIXES):
            side_ok = abs(x - east) < 0.5
        else:
            side_ok = False
        if not side_ok:
            wrong_side.append(name)
        if layer not in limits["pin_layers"]:
            wrong_layer.append("%s %s" % (name, layer))
        highest = max(highest, y - die[1])
        heights[name] = (layer, round(y, 3))
    report.figure("signal pins", len(signal_pins), len(signal_pins) == 1690, "== 1690")
    report.figure("pins on a wrong side", len(wrong_side), not wrong_side, "0")
    for entry in wrong_side[:10]:
        print("    wrong side: %s" % entry)
    report.figure("pins off M4 and M6", len(wrong_layer), not wrong_layer, "0")
    report.figure("highest pin above the south edge", "%.3f um" % highest, highest <= limits["pin_reach_um"],
                  "<= %.1f um" % limits["pin_reach_um"])
    request = ["req_valid"] + ["req_op[%d]" % bit for bit in range(2)] + ["req_bucket[%d]" % bit for bit in range(8)] \
        + ["req_way[%d]" % bit for bit in range(2)] + ["req_grant"] + ["req_entry[%d]" % bit for bit in range(256)] \
        + ["req_limit[%d]" % bit for bit in range(24)]
    response = ["rsp_valid"] + ["rsp_status[%d]" % bit for bit in range(4)] + ["rsp_way[%d]" % bit for bit in range(2)] \
        + ["rsp_mask[%d]" % bit for bit in range(4)] + ["rsp_entry[%d]" % bit for bit in range(256)]
    pairs = [(own, "ft_req_out[%d]" % bit) for bit, own in enumerate(request)] \
        + [(own, "ft_rsp_in[%d]" % bit) for bit, own in enumerate(response)]
    unmatched = [outer for own, outer in pairs if heights.get(own) is None or heights.get(own) != heights.get(outer)]
    report.figure("feedthrough pins off their partner", len(unmatched), not unmatched, "0 (same layer and height)")

    # routing layers
    top = LAYER_ORDER.index(limits["top_layer"])
    high = sorted(layer for layer in design["nets_layers"] | design["specialnets_layers"]
                  if LAYER_ORDER.index(layer) > top)
    report.figure("wiring above " + limits["top_layer"], ",".join(high) or "none", not high, "none")
    report.figure("signal wiring layers", ",".join(sorted(design["nets_layers"])) or "none (unrouted)", True, "")

    # threshold flavours
    logic = [master for _, master, _ in cells if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    report.figure("cells", len(logic), bool(logic), "taps left out")
    report.figure("SLVT share pct", "%.1f (%d)" % (share, slvt), share <= limits["slvt_max_pct"],
                  "<= %.1f" % limits["slvt_max_pct"])


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    level, def_path = argv[1], argv[2]
    lefs = argv[3:] or default_lefs()
    if level != "bfc_bank":
        print("check_floorplan: no floorplan rules for level %s yet" % level)
        return 1
    design = read_def(def_path)
    sizes = read_sizes(lefs)
    report = Report()
    print("check_floorplan %s %s" % (level, def_path))
    check_bank(design, sizes, report)
    print("%s: %d misses" % ("FAIL" if report.misses else "PASS", report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
