"""Fails a GDS in which a cell is defined more than once, or under a name that KLayout made unique."""

import argparse
import collections
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    # KLayout renames a second cell of a taken name to NAME$1, NAME$2 and so on,
    # so a copied tree shows as names with that suffix.
    suffix = re.compile(r"\$\d+$")
    failed = False
    for path in args.gds:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"check_gds_cells: {path}: unreadable, {error}")
            failed = True
            continue
        names = [cell.name for cell in layout.each_cell()]
        renamed = sorted(name for name in names if suffix.search(name))
        copies = collections.Counter(suffix.sub("", name) for name in names)
        duplicated = sorted(name for name, count in copies.items() if count > 1)
        tops = [cell.name for cell in layout.top_cells()]
        verdict = "PASS" if names and not renamed and not duplicated and len(tops) == 1 else "FAIL"
        print(f"check_gds_cells: {path}: {len(names)} cells, top {' '.join(tops) or 'none'}, "
              f"{len(duplicated)} defined more than once, {len(renamed)} with a $n suffix: {verdict}")
        for name in duplicated[:10]:
            print(f"  more than once: {name} ({copies[name]} cells)")
        failed |= verdict != "PASS"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
