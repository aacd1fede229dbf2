"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def same_drawing(cell, other):
    """True when both cells, flattened, draw the same polygons and labels on every layer."""
    first, second = cell.layout(), other.layout()
    layers = {first.get_info(index).to_s() for index in first.layer_indexes()}
    layers |= {second.get_info(index).to_s() for index in second.layer_indexes()}
    for name in layers:
        info = db.LayerInfo.from_string(name)
        index, other_index = first.find_layer(info), second.find_layer(info)
        region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
        other_region = db.Region() if other_index is None else db.Region(other.begin_shapes_rec(other_index))
        if not (region ^ other_region).is_empty():
            return False
        texts = set() if index is None else {str(text) for text in db.Texts(cell.begin_shapes_rec(index)).each()}
        other_texts = set() if other_index is None else {
            str(text) for text in db.Texts(other.begin_shapes_rec(other_index)).each()}
        if texts != other_texts:
            return False
    return True


class Merger:
    """Copies library cells into the layout, each cell once, resolving children by name.

    A library cell's children are looked up by name among the cells already
    in the layout, so a hardened block brings no second copy of the standard
    cells or vias that the top holds too. Where a child is found under its
    name, its drawing must equal the library's own, or the merge stops.
    """

    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.sources = {}
        self.merged = {}
        self.checked = set()

    def add_library(self, path):
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - self.layout.dbu) > 1e-12:
            sys.exit(f"stream_out: {path} has a database unit of {library.dbu}, the DEF {self.layout.dbu}")
        for cell in library.each_cell():
            self.sources.setdefault(cell.name, cell)
        return library

    def merge(self, name):
        """The layout's cell of this name, filled from the first library that has it."""
        if name in self.merged:
            return self.merged[name]
        source = self.sources[name]
        target = self.layout.cell(name)
        if target is None:
            target = self.layout.create_cell(name)
        elif name not in self.macros:
            # a via that the DEF reader drew itself; it stays as drawn
            if not same_drawing(target, source):
                sys.exit(f"stream_out: {name} of the cell layouts differs from the DEF's own")
            self.merged[name] = target
            return target
        target.clear()
        target.copy_shapes(source)
        for instance in source.each_inst():
            child = self.resolve(instance.cell)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            placed = target.insert(array)
            if instance.has_prop_id():
                placed.set_properties(instance.properties())
        self.merged[name] = target
        return target

    def resolve(self, child):
        """A library cell's child, as the layout's cell of its name."""
        target = self.merge(child.name)
        if child.name not in self.checked:
            if self.sources[child.name].cell_index() != child.cell_index() or \
                    self.sources[child.name].layout() is not child.layout():
                if not same_drawing(target, child):
                    sys.exit(f"stream_out: {child.name} inside a library cell differs from the one merged by that name")
            self.checked.add(child.name)
        return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts, the first that has a cell wins")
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

    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

    # cell layouts
    merger = Merger(layout, macros)
    libraries = [merger.add_library(path) for path in args.gds]
    for index in list(top.each_child_cell()):
        name = layout.cell(index).name
        if name in macros and name in merger.sources:
            merger.merge(name)

    # Every placed library cell needs a layout, except those allowed to stay empty.
    # The DEF's via cells are drawn by the reader itself.
    allowed = re.compile(args.allow_empty)
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in merger.merged or cell.name not in macros:
            continue
        if allowed.search(cell.name):
            cell.clear()
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"stream_out: no layout for {len(missing)} cells, first {sorted(missing)[0]}")

    layout.write(args.out)
    print(f"stream_out: {args.out}, {len(merger.merged)} cell layouts merged from {len(libraries)} files, top {top.name}")


if __name__ == "__main__":
    main()
