#!/usr/bin/env python3
"""Checks that the 1.45 GHz grade's configurations and design files follow the 1.35 GHz grade's.

Usage: check_grade_configs.py [--root DIR]

The 1.45 GHz grade's sign-off configurations (signoff/LEVEL_1450.toml) and
design files (designs/LEVEL_1450.json) are copies of the 1.35 GHz grade's
with only the grade's own differences: the header's two extra comment lines,
the locked limits and design file of the grade, the build folder build/1450,
BFC_GRADE = "1450" in every mode, the top's pointer to the grade's bank
report, the period in a comment, and the core clock's period and target in
the design file. Each file prints one line, PASS or FAIL with the first line
that differs; the exit status is 1 unless all pass.
"""

import argparse
import difflib
import json
import os
import re
import sys

LEVELS = ("bfc_bank", "bfc_top")
GRADE_PERIOD_NS = 0.6897
RELEASE_PERIOD_NS = 0.7407


def expected_config(level, text):
    """The 1.35 GHz configuration's text as the 1.45 GHz grade must have it."""
    lines = text.split("\n")
    if not lines or not lines[0].startswith("# "):
        raise ValueError("signoff/%s.toml does not start with a comment line" % level)
    header = [lines[0] + ", 1.45 GHz grade (core clock 689.7 ps).",
              "# The same as signoff/%s.toml but for the grade: its limits, design file," % level,
              "# build folder (build/1450) and BFC_GRADE in every mode; keep the two alike."]
    body = "\n".join(lines[1:])
    body = body.replace("signoff/%s.limits.toml" % level, "signoff/%s_1450.limits.toml" % level)
    body = body.replace("designs/%s.json" % level, "designs/%s_1450.json" % level)
    body = body.replace('"build/', '"build/1450/')
    body = re.sub(r'^(sdc = \["constraints/[a-z_]+\.sdc"\])$', r'\1\nvars = { BFC_GRADE = "1450" }', body, flags=re.M)
    body = body.replace('fast = "build/1450/bank/views/bfc_bank_FF.lib" }',
                        'fast = "build/1450/bank/views/bfc_bank_FF.lib" }\n'
                        'report = "build/1450/signoff/bfc_bank/report.json"')
    body = body.replace("(shares of the 740.7 ps period)", "(shares of the 689.7 ps period)")
    return "\n".join(header) + "\n" + body


def first_difference(expected, found):
    for line in difflib.unified_diff(expected.split("\n"), found.split("\n"), lineterm="", n=0):
        if line.startswith(("+", "-")) and not line.startswith(("+++", "---")):
            return line
    return "(texts differ)"


def check_config(root, level):
    name = "signoff/%s_1450.toml" % level
    try:
        with open(os.path.join(root, "signoff", level + ".toml")) as handle:
            expected = expected_config(level, handle.read())
        with open(os.path.join(root, name)) as handle:
            found = handle.read()
    except (OSError, ValueError) as error:
        return name, False, str(error)
    if found == expected:
        return name, True, "follows signoff/%s.toml" % level
    return name, False, "differs from signoff/%s.toml: %s" % (level, first_difference(expected, found))


def check_design(root, level):
    name = "designs/%s_1450.json" % level
    try:
        with open(os.path.join(root, "designs", level + ".json")) as handle:
            release = json.load(handle)
        with open(os.path.join(root, name)) as handle:
            grade = json.load(handle)
    except (OSError, ValueError) as error:
        return name, False, str(error)
    clocks = release.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk" or clocks[0].get("period_ns") != RELEASE_PERIOD_NS:
        return name, False, "designs/%s.json has no first clock clk at %s ns" % (level, RELEASE_PERIOD_NS)
    clocks[0]["period_ns"] = GRADE_PERIOD_NS
    clocks[0]["target_ns"] = GRADE_PERIOD_NS
    if grade == release:
        return name, True, "follows designs/%s.json with clk at %s ns" % (level, GRADE_PERIOD_NS)
    keys = sorted(key for key in set(grade) | set(release) if grade.get(key) != release.get(key))
    return name, False, "differs from designs/%s.json in %s" % (level, ", ".join(keys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    options = parser.parse_args()
    failed = 0
    for level in LEVELS:
        for check in (check_config, check_design):
            name, passed, text = check(options.root, level)
            print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))
            failed += not passed
    print("grade configurations: %d of %d pass" % (2 * len(LEVELS) - failed, 2 * len(LEVELS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
