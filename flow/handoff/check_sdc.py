"""Judges one hand-off SDC check: sign-off's reference pins, a clean read, and sign-off's worst slack of the corner."""

import argparse
import collections
import json
import re
import sys

# the figure that each corner is judged by; TT is judged by its reference pins alone
JUDGED = {"SS": "setup", "TT": None, "FF": "hold"}

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\S+\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]*)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]$")
FLAGS = re.compile(r"(?<!\S)-(min|max|rise|fall|clock_fall|add_delay)(?!\S)")


def reference_pins(path):
    """Each port delay of a written SDC with its reference pin, counted, as read from the file."""
    pins = collections.Counter()
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            found = DELAY.match(line.strip())
            if not found:
                continue
            command, rest = found.groups()
            clock, ports = CLOCK.search(rest), PORTS.search(rest)
            if not clock or not ports:
                raise ValueError(f"{path} line {number}: unparsed port delay: {line.strip()}")
            reference = REFERENCE.search(rest)
            flags = " ".join(sorted(FLAGS.findall(rest)))
            pins[(command, clock.group(1), flags, ports.group(1), reference.group(1) if reference else "")] += 1
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the level, mode and corner")
    parser.add_argument("--effective", required=True, help="sign-off's effective.sdc of the same level, mode and corner")
    parser.add_argument("--log", help="log of the timing session (SS and FF)")
    parser.add_argument("--report", help="sign-off's report.json of the level (SS and FF)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(JUDGED))
    parser.add_argument("--tolerance-ps", type=float)
    args = parser.parse_args()
    label = f"check_sdc: {args.level} {args.mode} {args.corner}"

    def fail(reason):
        print(f"{label}: FAIL, {reason}")
        sys.exit(1)

    # Reference pins, port by port, against the constraints that sign-off timed
    try:
        ours, theirs = reference_pins(args.sdc), reference_pins(args.effective)
    except (OSError, ValueError) as error:
        fail(f"reference pins not read ({error})")
    if not theirs:
        fail(f"no port delay in {args.effective}")
    referenced = sum(count for key, count in theirs.items() if key[-1])
    differing = sorted((ours - theirs) + (theirs - ours))
    chosen = sorted({key[-1] for key in theirs if key[-1]})
    if differing:
        print(f"{label}: reference pins differ from sign-off's on {sum((theirs - ours).values())} of "
              f"{sum(theirs.values())} port delays: FAIL")
        for key in differing[:6]:
            side = "hand-off" if key in ours - theirs else "sign-off"
            print(f"  {side}: {key[0]} -clock {key[1]} {key[2]} {key[3]} -reference_pin {key[4] or 'none'}")
    else:
        print(f"{label}: reference pins equal sign-off's on all {sum(theirs.values())} port delays "
              f"({referenced} with a reference pin, pins {', '.join(chosen) or 'none'}): PASS")
    if JUDGED[args.corner] is None:
        sys.exit(1 if differing else 0)
    if not args.log or not args.report or args.tolerance_ps is None:
        fail(f"corner {args.corner} needs --log, --report and --tolerance-ps")

    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        fail(f"no log ({error})")
    if "check_sdc: done" not in text:
        fail(f"the session did not finish, see {args.log}")

    # Anything the timer says while it reads the constraints fails the check.
    reading = re.search(r"^check_sdc: reading .*?$(.*?)^check_sdc: read$", text, re.M | re.S)
    if not reading:
        fail("no read of the SDC in the log")
    complaints = [line for line in reading.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
    if complaints:
        fail(f"{len(complaints)} warnings or errors while reading, first: {complaints[0].strip()}")

    slacks = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^check_sdc: worst {check} (-?[0-9.]+)$", text, re.M)
        if not found:
            fail(f"no worst {check} slack in the log")
        slacks[check] = float(found.group(1))

    try:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off figures in {args.report} ({error})")
    check = JUDGED[args.corner]
    key = f"{check}_slack_{args.mode}_{args.corner}_ns"
    if not isinstance(figures.get(key), (int, float)):
        fail(f"sign-off's report has no figure {key}")
    signoff_ps = figures[key] * 1000.0
    difference = slacks[check] - signoff_ps
    verdict = "PASS" if abs(difference) <= args.tolerance_ps else "FAIL"
    other = "hold" if check == "setup" else "setup"
    print(f"{label}: worst {check} {slacks[check]:.2f} ps, sign-off {signoff_ps:.2f} ps, "
          f"difference {difference:+.2f} ps (tolerance {args.tolerance_ps:g}), read clean: {verdict}")
    print(f"{label}: worst {other} {slacks[other]:.2f} ps (not judged at this corner)")
    sys.exit(0 if verdict == "PASS" and not differing else 1)


if __name__ == "__main__":
    main()
