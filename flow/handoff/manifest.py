"""Writes the hand-off manifest: each view, its size, and the commit and build it came from."""

import argparse
import os
import subprocess
import sys

KINDS = {
    "gds": "layout",
    "lef": "abstract",
    "lib": "timing view",
    "verilog": "netlist",
    "spef": "parasitics",
    "sdc": "constraints",
}

ESTIMATES = """\
* The SRAM ``fakeram_256x128`` has a typical Liberty view only. Every corner
  times it with that view, and the constraints derate its cell delays by 10%
  early and late, where other cells get 5%. Paths into and out of the SRAMs,
  and the bank's Liberty at SS and FF built from them, rest on that estimate.
* The SRAM has no layout. Its cells are empty in both GDS files and must be
  replaced by the memory's own layout before the chip is streamed out.
* The kit has one set of extraction rules, so the SS, TT and FF parasitics are
  the same wires. The corners differ only in the cells' Liberty.
* The top's Liberty counts the banks through their Liberty views, not their
  wires, as sign-off does.
* In shift mode the kit's clock gate view passes no rising edge through a
  gate whose SE is held at 1, and its registers go untimed. The constraints
  were checked, as sign-off times them, with the condition
  ``(ENA) + (!ENA * SE)`` removed from the gate's falling arc.
"""


def git(directory, *arguments):
    result = subprocess.run(["git", "-C", directory, *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(arguments)} failed in {directory}: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout(path):
    """The checkout that holds the real file, its commit, and whether tracked files differ from it."""
    real = os.path.realpath(path)
    if not os.path.exists(real):
        sys.exit(f"manifest: no file {path}")
    root = git(os.path.dirname(real), "rev-parse", "--show-toplevel")
    commit = git(root, "rev-parse", "--short", "HEAD")
    changed = git(root, "status", "--porcelain", "--untracked-files=no")
    return root, commit + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--build", required=True, help="build folder of the sources")
    parser.add_argument("--build-name", default="build",
                        help="name of the build folder in the manifest (build/1450 for the 1.45 GHz grade)")
    parser.add_argument("--source", action="append", required=True, help="VIEW=FILE it was written from")
    parser.add_argument("--check", action="append", default=[], help="result file of a check, NAME.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    _, scripts_commit = checkout(os.path.join(here, "manifest.py"))
    build = os.path.abspath(args.build)

    rows = []
    commits = set()
    for entry in args.source:
        view, _, source = entry.partition("=")
        path = os.path.join(args.handoff, view)
        if not os.path.isfile(path):
            sys.exit(f"manifest: no view {path}")
        root, commit = checkout(source)
        commits.add(commit)
        # A source is named by its place in the build folder, which can link to
        # another clone's files. Only its commit follows the links.
        relative = os.path.relpath(os.path.abspath(source), build)
        if relative.startswith(os.pardir):
            written_from = os.path.relpath(os.path.realpath(source), root)
        else:
            written_from = os.path.join(args.build_name, relative)
        kind = KINDS[view.split("/")[0]]
        rows.append((view, kind, f"{os.path.getsize(path):,}", written_from, commit))

    headings = ("View", "Kind", "Bytes", "Written from", "Commit")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [
        "Hand-off manifest",
        "=================",
        "",
        "Written by ``flow/handoff/manifest.py`` (``make handoff``) with the scripts",
        f"of commit {scripts_commit}. The views were written",
        "from these builds:",
        "",
    ]
    lines += [f"* ``{args.build_name}``, commit {commit}" for commit in sorted(commits)]
    lines += ["", rule, line(headings), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]

    # A passed check leaves NAME.txt, a failed one NAME.failed, and one that did not run neither.
    lines += ["Checks", "------", "", "::", ""]
    for result in args.check:
        failed = result[:-len(".txt")] + ".failed"
        if os.path.isfile(result):
            verdicts = open(result).read().splitlines()
        elif os.path.isfile(failed):
            verdicts = open(failed).read().splitlines() or [f"{os.path.basename(result)}: FAIL"]
        else:
            verdicts = [f"{os.path.basename(result)}: not run"]
        lines += ["   " + verdict for verdict in verdicts if "not judged" not in verdict]
    lines += ["", "Estimates", "---------", "", ESTIMATES]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"manifest: {args.out}, {len(rows)} views")


if __name__ == "__main__":
    main()
