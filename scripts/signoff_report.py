#!/usr/bin/env python3
"""Reads a sign-off report.json, judging each check for CI or adding a row to the runs table.

Usage: signoff_report.py judge REPORT [--checks A,B,C]
       signoff_report.py row REPORT --table FILE [--seconds N]
"""

import argparse
import csv
import datetime
import json
import os
import subprocess
import sys

ROW_FIELDS = ("date", "commit", "name", "verdict", "seconds", "setup_slack_ns", "hold_slack_ns",
              "power_mw", "failed", "open")
ITEMS_SHOWN = 3


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        report["name"], report["checks"], report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL %s: no readable report (%s)" % (path, error))
        sys.exit(1)
    return report


def judge(report, wanted):
    # A check is open only where the sign-off command matched it to a row of
    # the pending list. Any status but pass and n/a fails, and so does a check
    # that is missing from the report.
    name = report["name"]
    skipped = set(report.get("not_run", []))
    failed = 0
    for check in wanted:
        key = "%s:%s" % (name, check)
        entry = report["checks"].get(check)
        if entry is None or check in skipped:
            print("FAIL %s not run" % key)
            failed += 1
            continue
        status = entry.get("status")
        if status == "pass":
            print("PASS %s" % key)
        elif status == "n/a":
            print("N/A  %s %s" % (key, " ".join(entry.get("notes", []))[:160]))
        elif status == "open":
            print("OPEN %s" % key)
        else:
            print("FAIL %s (%s)" % (key, status))
            failed += 1
        if status not in ("pass", "n/a"):
            items = [item for item in entry.get("items", []) if item.get("status") != "pass"]
            for item in items[:ITEMS_SHOWN]:
                reason = " [open: %s]" % item["pending"] if item.get("pending") else ""
                print("    %s: %s%s" % (item.get("name"), item.get("text", "")[:300], reason))
            if len(items) > ITEMS_SHOWN:
                print("    and %d more items" % (len(items) - ITEMS_SHOWN))
    if report["verdict"] in ("FAIL", "ERROR"):
        print("FAIL %s: verdict %s" % (name, report["verdict"]))
        failed += 1
    return failed == 0


def commit():
    try:
        return subprocess.check_output(["git", "rev-parse", "--short=12", "HEAD"], text=True).strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return "" if value is None else "%g" % value


def append_row(report, table, seconds):
    by_status = {}
    for check, entry in report["checks"].items():
        by_status.setdefault(entry.get("status"), []).append(check)
    row = {
        "date": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
        "commit": commit(),
        "name": report["name"],
        "verdict": report["verdict"],
        "seconds": "" if seconds is None else str(seconds),
        "setup_slack_ns": figure(report, "setup_slack_ns"),
        "hold_slack_ns": figure(report, "hold_slack_ns"),
        "power_mw": figure(report, "power_mw"),
        "failed": " ".join(by_status.get("fail", []) + by_status.get("error", [])),
        "open": " ".join(by_status.get("open", [])),
    }
    new_table = not os.path.exists(table)
    with open(table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=ROW_FIELDS, lineterminator="\n")
        if new_table:
            writer.writeheader()
        writer.writerow(row)
    print("%s: %s" % (table, ",".join(row[field] for field in ROW_FIELDS)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("judge", "row"))
    parser.add_argument("report")
    parser.add_argument("--checks", default="")
    parser.add_argument("--table")
    parser.add_argument("--seconds", type=int)
    options = parser.parse_args()

    report = load(options.report)
    if options.action == "judge":
        wanted = [check for check in options.checks.split(",") if check] or list(report["checks"])
        return 0 if judge(report, wanted) else 1
    if not options.table:
        parser.error("row needs --table")
    append_row(report, options.table, options.seconds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
