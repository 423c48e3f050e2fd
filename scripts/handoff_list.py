#!/usr/bin/env python3
# ============================================================================
# handoff_list.py : file list of one hand-off folder
# ============================================================================

import argparse
import fnmatch
import hashlib
import re
import subprocess
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}

# ----------------------------------------------------------------------------
# Views by source
# ----------------------------------------------------------------------------

# The first pattern that matches a source names its view and how it was made
VIEWS = [
    ("*/final.gds", "GDS",
     "final DEF merged with the kit's cells and SRAMs{blocks} (flow/merge_gds.py)"),
    ("*/views/*.physical.v", "Netlist, all cells",
     "final layout, every cell with its supply pins (flow/handoff_views.tcl)"),
    ("*/views/*.v", "Netlist, logic cells",
     "final layout without fill, decap and antenna cells (flow/handoff_views.tcl)"),
    ("*/views/*.lef", "LEF abstract",
     "final layout, blocks' TopMetal1 straps added to the supply pins (flow/handoff_views.tcl)"),
    ("*/abstract/*.lef", "LEF abstract",
     "final layout (flow/abstract.tcl), the file the top's flow and sign-off read"),
    ("*/abstract/*.lib", "Liberty",
     "final layout with this corner's SPEF, in a session of its own (flow/abstract.tcl)"),
    ("*/final_typ.spef", "SPEF",
     "extraction with the kit's nominal rules (flow/final.tcl)"),
    ("*/final_slow.spef", "SPEF",
     "nominal extraction scaled by 1.12, as sign-off scales it (flow/final.tcl)"),
    ("*/final_fast.spef", "SPEF",
     "nominal extraction scaled by 0.88, as sign-off scales it (flow/final.tcl)"),
    ("constraints/*.sdc", "SDC",
     "{source}, as sign-off read it"),
    ("*/reports/chains.txt", "Scan chains",
     "chain order traced from each scan_in port (flow/final.tcl)"),
    ("*/reports/final_hold_need.txt", "Hold report",
     "hold buffers by cause, each needed by a scene, by the ECO margin or by neither, "
     "against the level's own constraints (flow/final.tcl)"),
]

SDC_NOTE = """\
The SDC files are the constraint files themselves, because sign-off timed
the final layout with them. Their port budgets refer to the mean clock
arrival at the level's registers through the sign-off helper that they
source (/opt/signoff/sdc.tcl), and each timer resolves that arrival on its
own extraction. The router's write_sdc copy (final.<mode>.sdc) fixes the
reference register chosen on the router's nominal extraction, which can
differ from the one sign-off chose, so it is not handed off."""


def describe(source, blocks):
    for pattern, view, made in VIEWS:
        if fnmatch.fnmatch(source, pattern):
            block_text = "".join(f" and {block}'s GDS" for block in blocks)
            return view, made.format(blocks=block_text, source=source)
    raise SystemExit(f"handoff_list: no view matches {source}")


# ----------------------------------------------------------------------------
# Corner or mode
# ----------------------------------------------------------------------------

def liberty_corner(path, corner):
    text = path.read_text(errors="replace")[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    name, want_voltage, want_temperature = CORNERS[corner]
    if not voltage or not temperature:
        raise SystemExit(f"handoff_list: {path} states no operating point")
    found = (float(voltage.group(1)), float(temperature.group(1)))
    if found != (want_voltage, want_temperature):
        raise SystemExit(f"handoff_list: {path} is at {found[0]} V, {found[1]} C, not {name}")
    return name


def corner_or_mode(name, path):
    mode = re.search(r"\.(func|shift)\.sdc$", name)
    if mode:
        return mode.group(1)
    corner = re.search(r"_(slow|typ|fast)\.(lib|spef)$", name)
    if not corner:
        return "-"
    if name.endswith(".lib"):
        return liberty_corner(path, corner.group(1))
    return CORNERS[corner.group(1)][0]


# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

def commit_line():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "not in a git work tree"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.splitlines()
    state = f"work tree dirty, {len(changed)} tracked files changed" if changed else "work tree clean"
    return f"{head.stdout.strip()} ({state})"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the file list of a hand-off folder.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--blocks", default="", help="hardened blocks merged into the GDS")
    parser.add_argument("--product", default="", help="product and clock, where the level shares cell names")
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    arguments = parser.parse_args()

    blocks = arguments.blocks.split()
    rows = []
    for pair in arguments.files:
        name, _, source = pair.partition("=")
        path = arguments.folder / name
        if not path.is_file():
            raise SystemExit(f"handoff_list: {path} is missing")
        view, made = describe(source, blocks)
        rows.append((name, view, corner_or_mode(name, path), made, sha256(path)))

    title = f"{arguments.level} hand-off views"
    lines = [title, "=" * len(title), "",
             f"Commit  {commit_line()}",
             f"Source  final layout in build/{arguments.level} (final.odb, final.def)"]
    if arguments.product:
        lines.append(f"Product {arguments.product}")
    lines.append("")

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    widths = [max(width, len(head)) for width, head in zip(widths, ("File", "View", "Corner or mode"))]
    pattern = "  ".join(f"{{:<{width}}}" for width in widths) + "  {}"
    lines.append(pattern.format("File", "View", "Corner or mode", "Made from"))
    lines.append(pattern.format(*("-" * width for width in widths), "-" * 9))
    lines += [pattern.format(*row[:4]).rstrip() for row in rows]

    if any(row[1] == "SDC" for row in rows):
        lines += ["", SDC_NOTE]

    lines += ["", "SHA-256", "-------"]
    lines += [f"{row[4]}  {row[0]}" for row in rows]

    (arguments.folder / "files.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
