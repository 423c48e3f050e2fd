#!/usr/bin/env python3
# ============================================================================
# mask_xor.py : XOR by layer of a changed GDS against its base
# ============================================================================

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from base_manifest import METAL_NUMBERS, Failure, layer_names  # noqa: E402


def read(path):
    if not os.path.isfile(path):
        raise Failure("no GDS %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


# ----------------------------------------------------------------------------
# Windows of difference
# ----------------------------------------------------------------------------

# Two cells of the same name and content give an empty window, so only the
# parts of the hierarchy that changed are ever flattened. Everything is in
# database units of the cell in which the window is taken.
class Difference:
    def __init__(self, base, changed):
        self.base = base
        self.changed = changed
        self.placements = {}
        self.windows = {}

    def placements_of(self, base_cell, changed_cell):
        key = (base_cell.cell_index(), changed_cell.cell_index())
        if key in self.placements:
            return self.placements[key]

        transforms = {}

        def entries(layout, cell):
            found = Counter()
            for instance in cell.each_inst():
                name = layout.cell(instance.cell_index).name
                for trans in instance.cell_inst.each_cplx_trans():
                    found[name, str(trans)] += 1
                    transforms[name, str(trans)] = trans
            return found

        base_entries = entries(self.base, base_cell)
        changed_entries = entries(self.changed, changed_cell)
        common = base_entries & changed_entries
        result = tuple([(name, transforms[name, text]) for name, text in placements]
                       for placements in (common, (base_entries - common).elements(),
                                          (changed_entries - common).elements()))
        self.placements[key] = result
        return result

    def window(self, base_cell, changed_cell, base_layer, changed_layer):
        key = (base_cell.cell_index(), changed_cell.cell_index(), base_layer, changed_layer)
        if key in self.windows:
            return self.windows[key]

        own_base = db.Region(base_cell.shapes(base_layer)) if base_layer is not None else db.Region()
        own_changed = db.Region(changed_cell.shapes(changed_layer)) if changed_layer is not None else db.Region()
        window = own_base ^ own_changed

        matched, base_only, changed_only = self.placements_of(base_cell, changed_cell)
        children = {}
        for name, trans in matched:
            children.setdefault(name, []).append(trans)
        for name, placements in children.items():
            child = self.window(self.base.cell(name), self.changed.cell(name), base_layer, changed_layer)
            if child.is_empty():
                continue
            for trans in placements:
                window += child.transformed(trans)
        for layout, layer, entries in ((self.base, base_layer, base_only), (self.changed, changed_layer, changed_only)):
            if layer is None:
                continue
            for name, trans in entries:
                box = layout.cell(name).bbox(layer)
                if not box.empty():
                    window.insert(box.transformed(trans))
        window.merge()
        self.windows[key] = window
        return window


def flat_within(layout, top, layer, window):
    if layer is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, layer, window, False)
    return db.Region(shapes) & window


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="XOR by layer of a changed GDS against its base")
    parser.add_argument("level")
    parser.add_argument("base", metavar="BASE_GDS")
    parser.add_argument("changed", metavar="CHANGED_GDS")
    parser.add_argument("out", metavar="REPORT")
    options = parser.parse_args()

    try:
        names = layer_names()
        base, base_top = read(options.base)
        changed, changed_top = read(options.changed)
        if abs(base.dbu - changed.dbu) > 1e-12:
            raise Failure("database units %g and %g differ" % (base.dbu, changed.dbu))
    except Failure as problem:
        print("FAIL mask xor %s: %s" % (options.level, problem))
        return 1

    infos = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)

    difference = Difference(base, changed)
    area_unit = base.dbu * base.dbu
    rows = []
    for number, datatype in sorted(infos):
        info = infos[number, datatype]
        base_layer = base.find_layer(info)
        changed_layer = changed.find_layer(info)
        window = difference.window(base_top, changed_top, base_layer, changed_layer)
        result = db.Region()
        if not window.is_empty():
            result = (flat_within(base, base_top, base_layer, window)
                      ^ flat_within(changed, changed_top, changed_layer, window))
        result.merge()
        rows.append((number, datatype, names.get((number, datatype), "-"),
                     "metal" if number in METAL_NUMBERS else "base",
                     result.count(), result.area() * area_unit))

    front = [row for row in rows if row[3] == "base" and row[4]]
    metal = [row for row in rows if row[3] == "metal" and row[4]]
    lines = [
        "Mask XOR of %s" % options.level,
        "",
        "  base     %s (top cell %s)" % (options.base, base_top.name),
        "  changed  %s (top cell %s)" % (options.changed, changed_top.name),
        "",
        "Each layer's shapes are merged and compared as geometry, texts excepted. Only the cells whose",
        "content differs from the base are flattened, in the windows where they differ.",
        "",
        "  %-9s %-20s %-6s %-8s %10s %14s" % ("layer", "name", "class", "verdict", "polygons", "area_um2"),
    ]
    for number, datatype, name, kind, count, area in rows:
        lines.append("  %-9s %-20s %-6s %-8s %10d %14.4f" % (
            "%d/%d" % (number, datatype), name, kind, "differs" if count else "same", count, area))
    lines.append("")
    lines.append("Layers that differ: %s" % (" ".join(row[2] for row in front + metal) or "none"))
    if front:
        verdict = "FAIL mask xor %s: base layers differ: %s" % (
            options.level, " ".join("%s (%d/%d)" % (row[2], row[0], row[1]) for row in front))
    else:
        verdict = "PASS mask xor %s: %d metal and via layers differ, no base layer" % (options.level, len(metal))
    lines.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(verdict)
    print("mask_xor: %s" % options.out)
    return 1 if front else 0


if __name__ == "__main__":
    sys.exit(main())
