#!/usr/bin/env python3
# ============================================================================
# base_manifest.py : cells and front-end layers of a released level
# ============================================================================

import argparse
import gzip
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The metal and via layers of the PDK's layer table, every datatype. All
# other layers, contacts and those below them included, are front end.
METAL_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126,
    "TopVia2": 133, "TopMetal2": 134,
}
METAL_NUMBERS = set(METAL_LAYERS.values())

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

FORMAT = "base-manifest 1"
SHOWN = 20


class Failure(Exception):
    pass


def layer_names(path=LAYER_TABLE):
    """Names by (layer, datatype), from the PDK's layer table"""
    if not os.path.isfile(path):
        raise Failure("no layer table %s" % path)
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" not in source:
            continue
        layer, datatype = source.split("/", 1)
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name.split()[0] if name else ""
    for name, number in METAL_LAYERS.items():
        if names.get((number, 0), "") != "%s.drawing" % name:
            raise Failure("layer table %s gives %d/0 as %r, not %s.drawing"
                          % (path, number, names.get((number, 0)), name))
    return names


def is_metal(info):
    return info.layer in METAL_NUMBERS


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

def read_components(path):
    """Name, master, x, y and orientation of every component, in DEF units"""
    if not os.path.isfile(path):
        raise Failure("no DEF %s" % path)
    components = {}
    expected = None
    statement = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not words or words[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Failure("%s: unread component %s" % (path, " ".join(statement[:8])))
            place = ["-", "-", "-"]
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    place = [statement[index + 2], statement[index + 3], statement[index + 5]]
            components[statement[1]] = (statement[2], *place)
            statement = []
    if expected is None:
        raise Failure("%s has no COMPONENTS section" % path)
    if len(components) != expected:
        raise Failure("%s: %d components read, its header says %d" % (path, len(components), expected))
    return components


# ----------------------------------------------------------------------------
# GDS front-end digest
# ----------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_text():
        return "T %s %s" % (shape.text_string, shape.text_trans)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "P %s" % shape.polygon
    if shape.is_edge() or shape.is_edge_pair() or shape.is_point():
        return "E %s" % shape
    raise Failure("shape of unknown kind %s" % shape)


def front_end_digests(path):
    """Content digest of every cell that holds front-end shapes at any depth.

    Each digest covers the cell's own front-end shapes, sorted, and the
    placements of its children that hold any. Cells of metal and vias
    alone get none, so routing vias never enter it."""
    if not os.path.isfile(path):
        raise Failure("no GDS %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure("%s has %d top cells" % (path, len(tops)))
    front = [(index, layout.get_info(index)) for index in layout.layer_indexes()
             if not is_metal(layout.get_info(index))]

    digests = {}
    for cell in map(layout.cell, layout.each_cell_bottom_up()):
        entries = []
        for index, info in front:
            layer = "%d/%d" % (info.layer, info.datatype)
            for shape in cell.shapes(index).each():
                entries.append("%s %s" % (layer, shape_text(shape)))
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if child is None:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                entries.append("I %s %s" % (child, trans))
        if entries:
            entries.sort()
            digest = hashlib.sha256()
            for entry in entries:
                digest.update(entry.encode())
                digest.update(b"\n")
            digests[cell.cell_index()] = digest.hexdigest()[:32]

    top = tops[0]
    named = {layout.cell(index).name: value for index, value in digests.items()
             if index != top.cell_index()}
    layers = sorted((info.layer, info.datatype) for index, info in front)
    return digests.get(top.cell_index(), "-"), named, layout.dbu, layers


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def metal_line():
    return "metal_layers " + " ".join("%s=%d" % (name, number) for name, number in METAL_LAYERS.items())


def manifest_lines(level, def_path, gds_path):
    names = layer_names()
    components = read_components(def_path)
    top, cells, dbu, layers = front_end_digests(gds_path)
    front = "front_end_layers " + " ".join("%s=%d/%d" % (names.get(layer, "-"), *layer) for layer in layers)
    lines = [FORMAT, "level %s" % level, metal_line(), front, "dbu %g" % dbu, "gds_top %s" % top]
    lines += ["gds_cell %s %s" % (name, cells[name]) for name in sorted(cells)]
    lines.append("components %d" % len(components))
    lines += ["%s %s %s %s %s" % (name, *components[name]) for name in sorted(components)]
    return lines


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def write(options):
    lines = manifest_lines(options.level, options.layout, options.gds)
    build = os.path.dirname(os.path.abspath(options.layout))
    header = [
        "# Base layers of %s, generated by scripts/base_manifest.py, not edited" % options.level,
        "# Taken from the build of commit %s in %s" % (options.commit, build),
        "# Front end: every GDS layer except the metal and via layers of the PDK's",
        "# layer table (metal_layers below, all datatypes), so those of front_end_layers",
    ]
    text = "\n".join(header + lines) + "\n"
    if options.out.endswith(".gz"):
        # No name and no time in the gzip header, so a rewrite is byte-equal
        with open(options.out, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as packed:
                packed.write(text.encode())
    else:
        with open(options.out, "w") as out:
            out.write(text)
    print("base_manifest: %s, %s" % (options.out, lines[[line.split()[0] for line in lines].index("components")]))
    return 0


def read_manifest(path):
    if not os.path.isfile(path):
        raise Failure("no manifest %s" % path)
    with open_text(path, "r") as source:
        lines = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != FORMAT:
        raise Failure("%s is no %s file" % (path, FORMAT))
    return lines[1:]


def check(options):
    recorded = read_manifest(options.manifest)
    current = manifest_lines(options.level, options.layout, options.gds)[1:]
    differences = []

    def split(lines):
        head, cells, components = {}, {}, {}
        for line in lines:
            words = line.split()
            if words[0] == "gds_cell" and len(words) == 3:
                cells[words[1]] = words[2]
            elif len(words) == 5:
                components[words[0]] = " ".join(words[1:])
            elif words[0] in ("level", "metal_layers", "front_end_layers", "dbu", "gds_top", "components"):
                head[words[0]] = " ".join(words[1:])
            else:
                raise Failure("unread manifest line: %s" % line[:80])
        return head, cells, components

    want_head, want_cells, want = split(recorded)
    have_head, have_cells, have = split(current)

    for key in ("level", "metal_layers", "front_end_layers", "dbu", "components", "gds_top"):
        if want_head.get(key) != have_head.get(key):
            differences.append("%s: manifest %s, layout %s" % (key, want_head.get(key), have_head.get(key)))
    for name in sorted(set(want_cells) | set(have_cells)):
        if want_cells.get(name) != have_cells.get(name):
            differences.append("front-end layers of cell %s: manifest %s, layout %s"
                               % (name, want_cells.get(name, "none"), have_cells.get(name, "none")))
    for name in sorted(set(want) | set(have)):
        if name not in have:
            differences.append("component %s %s missing" % (name, want[name]))
        elif name not in want:
            differences.append("component %s %s added" % (name, have[name]))
        elif want[name] != have[name]:
            differences.append("component %s: manifest %s, layout %s" % (name, want[name], have[name]))

    if differences:
        for line in differences[:SHOWN]:
            print("DIFF %s" % line)
        if len(differences) > SHOWN:
            print("DIFF ... %d more" % (len(differences) - SHOWN))
        print("FAIL manifest %s: %d differences from %s" % (options.level, len(differences), options.manifest))
        return 1
    print("PASS manifest %s: %d components and the front-end digest %s equal to %s"
          % (options.level, len(have), have_head["gds_top"], options.manifest))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Base-layer manifest of one level")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the manifest of a build")
    writing.add_argument("level")
    writing.add_argument("layout", metavar="DEF")
    writing.add_argument("gds", metavar="GDS")
    writing.add_argument("out", metavar="OUT", help="manifest, gzipped if it ends in .gz")
    writing.add_argument("--commit", required=True, help="commit that the build was made from")
    checking = commands.add_parser("check", help="compare a build with a manifest")
    checking.add_argument("level")
    checking.add_argument("layout", metavar="DEF")
    checking.add_argument("gds", metavar="GDS")
    checking.add_argument("manifest", metavar="MANIFEST")
    options = parser.parse_args()
    try:
        return write(options) if options.command == "write" else check(options)
    except Failure as problem:
        print("FAIL manifest %s: %s" % (options.level, problem))
        return 1


if __name__ == "__main__":
    sys.exit(main())
