"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are given by full path. The technology file's own paths count
    # from the DEF's folder, and a LEF missed there only warns and drops the vias.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"stream_out: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index() or source.name in found:
                continue
            target.clear()
            target.copy_tree(source)
            found.add(source.name)

    # Every placed library cell needs a layout, except those allowed to stay empty.
    # The DEF's via cells are drawn by the reader itself.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    allowed = re.compile(args.allow_empty)
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in found or cell.name not in macros:
            continue
        if allowed.search(cell.name):
            cell.clear()
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"stream_out: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

    layout.write(args.out)
    print(f"stream_out: {args.out}, {len(found)} cell layouts merged, top {top.name}")


if __name__ == "__main__":
    main()
