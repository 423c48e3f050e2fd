#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare sets and revision ties of one level
# ============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

# Kinds of a set, in the order of the flow's two rows
KINDS = [
    ("dff", "sg13g2_sdfrbpq_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("tielo", "sg13g2_tielo"),
    ("tiehi", "sg13g2_tiehi"),
    ("nand2_0", "sg13g2_nand2_1"),
    ("nand2_1", "sg13g2_nand2_1"),
    ("nor2_0", "sg13g2_nor2_1"),
    ("nor2_1", "sg13g2_nor2_1"),
    ("inv_0", "sg13g2_inv_1"),
    ("inv_1", "sg13g2_inv_1"),
    ("buf", "sg13g2_buf_2"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("o21ai", "sg13g2_o21ai_1"),
]
MASTER_OF = dict(KINDS)
GATES = [kind for kind, master in KINDS if kind not in ("dff", "tielo", "tiehi")]
DFF_DRIVEN = {"CLK", "RESET_B"}

SPARE_NAME = re.compile(r"^spare_s(\d+)_(\w+)$")
REVISION_NAME = "u_metal_rev."
REGISTER_BLOCK = "u_regs."
SHARE_MIN = 1.00
FAR_LISTED = 20
REGION_BIN = 25.0

# Not logic: fill and decap (both spacers in the kit's LEF) and antenna diodes
SPACER_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
SPACER_NAME = re.compile(r"^sg13g2_(fill|decap|antenna)")
FILL_NAME = re.compile(r"^sg13g2_fill")

PLACED = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.split()[:1] == ["BLOCK"]

    @property
    def is_spacer(self):
        return bool(set(self.kind.split()) & SPACER_CLASSES) or bool(SPACER_NAME.match(self.name))


def read_lef(path, masters, sites):
    master = None
    site = None
    pin = None
    properties = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "PROPERTYDEFINITIONS" or properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif key == "SITE" and master is None and len(words) == 2:
            site = words[1]
        elif key == "MACRO" and len(words) == 2:
            master = Master(words[1])
            masters[master.name] = master
            pin = None
        elif master is None and site and key == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif master is None and site and key == "END":
            site = None
        elif master is None:
            continue
        elif key == "END" and len(words) == 2 and words[1] == master.name:
            master = None
        elif key == "END" and pin and len(words) == 2 and words[1] == pin:
            pin = None
        elif key == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INOUT", "use": "SIGNAL"}
        elif pin and key == "DIRECTION":
            master.pins[pin]["direction"] = words[1]
        elif pin and key == "USE":
            master.pins[pin]["use"] = words[1]
        elif key == "CLASS" and not pin and not master.kind:
            master.kind = " ".join(word for word in words[1:] if word != ";")
        elif key == "SIZE" and not pin:
            master.width = float(words[1])
            master.height = float(words[3])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.width = 0.0
        self.height = 0.0

    @property
    def placed(self):
        return self.status in PLACED

    @property
    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)


def read_def(path):
    units = 1000.0
    rows = []
    cells = {}
    nets = {}
    section = None
    component_words = []
    net_name = None
    net_pins = None
    in_routing = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]

            if section is None:
                if key == "UNITS":
                    units = float(words[3])
                elif key == "ROW":
                    rows.append(words)
                elif key == "COMPONENTS":
                    section = "COMPONENTS"
                elif key == "NETS":
                    section = "NETS"
                continue

            if key == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Components, each statement up to its semicolon
            if section == "COMPONENTS":
                component_words.extend(words)
                if not line.rstrip().endswith(";"):
                    continue
                statement = component_words
                component_words = []
                if len(statement) < 3 or statement[0] != "-":
                    continue
                cell = Cell(statement[1], statement[2])
                for index, word in enumerate(statement):
                    if word in PLACED and index + 5 < len(statement) and statement[index + 1] == "(":
                        cell.status = word
                        cell.x = float(statement[index + 2]) / units
                        cell.y = float(statement[index + 3]) / units
                        cell.orient = statement[index + 5]
                cells[cell.name] = cell
                continue

            # Nets: only the pins ahead of the first option are read, and the
            # routing behind it is skipped up to the semicolon
            if section == "NETS":
                if key == "-":
                    net_name = words[1]
                    net_pins = []
                    nets[net_name] = net_pins
                    in_routing = False
                    words = words[2:]
                if net_name is not None and not in_routing:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net_pins.append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        if word.startswith("+") or word.startswith(";"):
                            in_routing = True
                            break
                        index += 1
                if line.rstrip().endswith(";"):
                    net_name = None
                    in_routing = False
    return units, rows, cells, nets


def core_box(rows, sites, units):
    boxes = []
    for words in rows:
        site = sites.get(words[2])
        if site is None:
            raise ValueError("row site %s is in no LEF" % words[2])
        x = float(words[3]) / units
        y = float(words[4]) / units
        count_x = int(words[7]) if len(words) > 7 else 1
        count_y = int(words[9]) if len(words) > 9 else 1
        step_x = float(words[11]) / units if len(words) > 11 else 0.0
        step_y = float(words[12]) / units if len(words) > 12 else 0.0
        width = (count_x - 1) * step_x + site[0] if step_x else site[0] * count_x
        height = (count_y - 1) * step_y + site[1] if step_y else site[1] * count_y
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def euclidean(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def distance_to_box(point, box):
    x0, y0, x1, y1 = box
    dx = max(x0 - point[0], 0.0, point[0] - x1)
    dy = max(y0 - point[1], 0.0, point[1] - y1)
    return math.hypot(dx, dy)


def nearest(point, others):
    px, py = point
    return min(math.hypot(px - x, py - y) for x, y in others)


# Groups of cells on touching bins, largest first
def far_regions(entries):
    bins = {}
    for entry in entries:
        x, y = entry[0].centre
        bins.setdefault((int(x // REGION_BIN), int(y // REGION_BIN)), []).append(entry)
    regions = []
    seen = set()
    for start in bins:
        if start in seen:
            continue
        seen.add(start)
        queue = [start]
        region = []
        while queue:
            column, row = queue.pop()
            region.extend(bins[(column, row)])
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in bins and neighbour not in seen:
                        seen.add(neighbour)
                        queue.append(neighbour)
        regions.append(region)
    return sorted(regions, key=lambda region: -len(region))


def location(cell):
    x, y = cell.centre
    return "(%.2f, %.2f)" % (x, y)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_grid(path):
    grid = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            grid[words[0]] = float(words[1])
    for key in ("pitch_um", "sets", "sets_needed", "region_ymin_um"):
        if key not in grid:
            raise ValueError("%s has no %s" % (path, key))
    return grid


def read_start(path):
    lines = [line.split() for line in open(path) if line.strip()]
    head, figures = lines[0], lines[1]
    return {name: figures[index] for index, name in enumerate(head) if index < len(figures)}


def read_used(path):
    """Instance names, one a line, with # comments"""
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise ValueError("%s line %d holds more than one name: %s" % (path, number, line.strip()))
        names.extend(plain(word) for word in words)
    return names


def read_target(path):
    if not path.exists():
        return None
    for line in open(path):
        found = re.match(r"^set\s+utilization\s+([0-9.]+)", line)
        if found:
            return float(found.group(1))
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Spare cell report of one level")
    parser.add_argument("level")
    parser.add_argument("--build", default="build", help="folder that holds the levels' layouts")
    parser.add_argument("--def", dest="layout", help="layout DEF, the level's final.def unless given")
    parser.add_argument("--grid", help="the flow's spares.grid, the level's own unless given")
    parser.add_argument("--start", help="stage summary of the starting netlist")
    parser.add_argument("--out", help="report file, reports/spares.rpt of the level unless given")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, repeated")
    parser.add_argument("--used", help="spares that a metal change uses as logic, one a line")
    parser.add_argument("--revision-joints",
                        help="revision bits that a metal change joins to a spare tie, as BIT CELL lines")
    options = parser.parse_args()

    level = options.level
    level_build = Path(options.build) / level
    layout = Path(options.layout or level_build / "final.def")
    grid_path = Path(options.grid or level_build / "reports" / "spares.grid")
    start_path = Path(options.start or level_build / "reports" / "2_scan_swap.summary")
    out_path = Path(options.out or level_build / "reports" / "spares.rpt")
    lefs = [os.environ.get("CELL_LEF", "")] + options.lef
    is_top = level.endswith("_top")

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def finish():
        verdict = "PASS spares %s" % level if not failures else "FAIL spares %s: %s" % (level, ", ".join(failures))
        lines.append(verdict)
        out_path.parent.mkdir(parents=True, exist_ok=True)
        out_path.write_text("\n".join(lines) + "\n")
        print(verdict)
        print("spare_report: %s" % out_path)
        return 0 if not failures else 1

    say("Spare report of %s" % level)
    say()
    say("  layout         %s" % layout)
    say("  grid           %s" % grid_path)
    say("  start figures  %s" % start_path)
    say("  LEF            %s" % " ".join(lefs))
    if options.used:
        say("  used spares    %s" % options.used)
    say()

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    used_path = [Path(options.used)] if options.used else []
    missing = [str(path) for path in [layout] + used_path + [Path(lef) for lef in lefs] if not path.is_file()]
    if not lefs[0]:
        failures.append("no CELL_LEF in the environment")
        return finish()
    if missing:
        failures.append("no " + " ".join(missing))
        return finish()

    used = []
    if options.used:
        try:
            used = read_used(options.used)
        except ValueError as problem:
            failures.append(str(problem))
            return finish()

    masters = {}
    sites = {}
    for lef in lefs:
        read_lef(lef, masters, sites)
    units, rows, cells, nets = read_def(layout)

    unknown = sorted({cell.master for cell in cells.values() if cell.master not in masters})
    if unknown:
        failures.append("masters in no LEF: " + " ".join(unknown[:5]))
        return finish()
    for cell in cells.values():
        master = masters[cell.master]
        if cell.orient in TURNED:
            cell.width, cell.height = master.height, master.width
        else:
            cell.width, cell.height = master.width, master.height

    try:
        core = core_box(rows, sites, units)
    except ValueError as problem:
        failures.append(str(problem))
        return finish()
    if core is None:
        failures.append("no rows in %s" % layout)
        return finish()
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    grid = None
    if not grid_path.is_file():
        failures.append("no spare grid %s" % grid_path)
    else:
        try:
            grid = read_grid(grid_path)
        except ValueError as problem:
            failures.append(str(problem))

    # Pins of each instance, for the spare and revision tie wiring
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def is_open(inst, pin):
        net = pin_net.get((inst, pin))
        return net is None or len(nets[net]) == 1

    # ------------------------------------------------------------------------
    # Census
    # ------------------------------------------------------------------------

    spares = {}
    macros = []
    spacers = []
    logic = []
    for cell in cells.values():
        master = masters[cell.master]
        found = SPARE_NAME.match(cell.name)
        if master.is_block:
            macros.append(cell)
        elif found:
            spares[cell.name] = (int(found.group(1)), found.group(2), cell)
        elif master.is_spacer:
            spacers.append(cell)
        else:
            logic.append(cell)

    # ------------------------------------------------------------------------
    # 1. Sets, cells and area by kind
    # ------------------------------------------------------------------------

    sets = {}
    strange = []
    for name, (index, kind, cell) in spares.items():
        if kind not in MASTER_OF:
            strange.append(plain(name))
            continue
        sets.setdefault(index, {})[kind] = cell
    incomplete = {index: [kind for kind, master in KINDS if kind not in members]
                  for index, members in sets.items() if len(members) < len(KINDS)}
    wrong_master = [plain(cell.name) for index, kind, cell in spares.values()
                    if kind in MASTER_OF and cell.master != MASTER_OF[kind]]
    loose = [plain(cell.name) for index, kind, cell in spares.values() if cell.status != "FIXED"]

    spare_area = sum(masters[cell.master].area for index, kind, cell in spares.values())
    say("1. Spare sets")
    say()
    say("The layout holds %d spare sets, %d of them complete with all %d kinds, in %d cells of %.1f um2."
        % (len(sets), len(sets) - len(incomplete), len(KINDS), len(spares), spare_area))
    say()
    say("  %-8s %-18s %5s %6s %10s %11s" % ("kind", "master", "sets", "cells", "cell_um2", "area_um2"))
    for kind, master_name in KINDS:
        members = [cell for index, each, cell in spares.values() if each == kind]
        area = sum(masters[cell.master].area for cell in members)
        say("  %-8s %-18s %5d %6d %10.2f %11.2f" % (
            kind, master_name, len({index for index, each, cell in spares.values() if each == kind}),
            len(members), masters[master_name].area if master_name in masters else 0.0, area))
    say("  %-8s %-18s %5d %6d %10s %11.2f" % ("total", "", len(sets), len(spares), "", spare_area))
    set_area = sum(masters[master].area for kind, master in KINDS if master in masters)
    say()
    say("One set of %d cells takes %.2f um2." % (len(KINDS), set_area))
    if grid:
        say("The flow placed %d sets for %d needed." % (grid["sets"], grid["sets_needed"]))
        if len(sets) != int(grid["sets"]):
            failures.append("%d sets in the layout, %d placed by the flow" % (len(sets), grid["sets"]))
        if len(sets) < int(grid["sets_needed"]):
            failures.append("%d sets, %d needed" % (len(sets), grid["sets_needed"]))
    for index in sorted(incomplete):
        say("Set s%02d lacks %s." % (index, " ".join(incomplete[index])))
    if incomplete:
        failures.append("incomplete sets: " + ", ".join(
            "s%02d lacks %s" % (index, " ".join(incomplete[index])) for index in sorted(incomplete)[:3]))
    if strange:
        failures.append("spare cells of no kind: " + " ".join(sorted(strange)[:5]))
    if wrong_master:
        failures.append("spare cells on a wrong master: " + " ".join(sorted(wrong_master)[:5]))
    if loose:
        failures.append("%d spare cells not FIXED" % len(loose))
    if not spares:
        failures.append("no spare cells")

    # Gate inputs and the flip-flop's data and scan pins on the set's own low
    # net, outputs open, the clock and reset joined. Spares that a metal change
    # uses are logic and keep none of these rules, but one listed and still
    # wired as inserted means a wrong list.
    by_plain = {plain(name): name for name in spares}
    revision_ties = {plain(cell.name) for cell in cells.values()
                     if REVISION_NAME in cell.name and cell.master.startswith("sg13g2_tie")}
    used_ties = sorted(name for name in set(used) if name in revision_ties)
    unknown_used = sorted(name for name in set(used) if name not in by_plain and name not in revision_ties)
    if unknown_used:
        failures.append("used spares that are no spare cell or revision tie of the layout: "
                        + " ".join(unknown_used[:5]))
    used = {by_plain[name] for name in used if name in by_plain}
    used_lows = {"spare_s%02d_low" % spares[name][0] for name in used if spares[name][1] == "tielo"}

    miswired = []
    idle = []
    for name, (index, kind, cell) in sorted(spares.items()):
        if kind not in MASTER_OF:
            continue
        low = "spare_s%02d_low" % index
        wrong = []
        for pin, info in masters[cell.master].pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if kind == "tielo" and info["direction"] == "OUTPUT":
                good = net == low
            elif kind == "dff" and pin in DFF_DRIVEN:
                good = net is not None and net != low
            elif info["direction"] == "OUTPUT":
                good = is_open(name, pin)
            else:
                good = net == low
            if not good:
                wrong.append("%s/%s" % (plain(name), pin))
        if name not in used:
            miswired.extend(wrong)
            continue
        if kind == "tielo":
            wrong = [inst for inst, pin in nets.get(low, [])
                     if inst != name and (inst in used or not inst.startswith("spare_s%02d_" % index))]
        if not wrong:
            idle.append(plain(name))
    for index in sorted(sets):
        low = "spare_s%02d_low" % index
        if low in used_lows:
            continue
        strangers = [plain(inst) for inst, pin in nets.get(low, [])
                     if not inst.startswith("spare_s%02d_" % index)]
        miswired.extend("%s on %s" % (stranger, low) for stranger in strangers)
    if idle:
        failures.append("used spares wired as inserted: " + " ".join(idle[:5]))
    say()
    if miswired:
        say("Spare pins wired otherwise than inserted: %s" % " ".join(miswired[:20]))
        failures.append("%d spare pins wired otherwise (%s)" % (len(miswired), " ".join(miswired[:3])))
    else:
        say("Every spare input is on its set's low net and every spare output is open%s."
            % (", the used spares excepted" if used else ""))
    say()

    # Used spares, with the nets that their outputs drive
    if options.used:
        if used_ties:
            say("The list names the revision ties %s, which section 4 holds to their places only."
                % " ".join(used_ties))
        if not used:
            say("The list of used spares names none.")
        else:
            say("A metal change uses %d spares as logic. Their pins keep no spare rule, and the sets and" % len(used))
            say("distances below still count them as placed.")
            say()
            say("  %-22s %-8s %20s  %s" % ("cell", "kind", "centre_um", "outputs"))
            for name in sorted(used, key=plain):
                index, kind, cell = spares[name]
                outputs = []
                for pin, info in masters[cell.master].pins.items():
                    if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND"):
                        net = pin_net.get((name, pin))
                        loads = len(nets[net]) - 1 if net else 0
                        outputs.append("%s %s (%d load%s)" % (pin, plain(net) if net else "open", loads, "" if loads == 1 else "s"))
                say("  %-22s %-8s %20s  %s" % (plain(name), kind, location(cell), ", ".join(outputs)))
        say()

    # ------------------------------------------------------------------------
    # 2. Share of the logic area
    # ------------------------------------------------------------------------

    logic_area = sum(masters[cell.master].area for cell in logic)
    spacer_area = sum(masters[cell.master].area for cell in spacers)
    share = 100.0 * spare_area / logic_area if logic_area > 0 else 0.0
    say("2. Spare area against the logic")
    say()
    say("The logic area counts every standard cell of the level except the spares and the fill, decap")
    say("and antenna cells. It includes buffers, clock tree and hold cells, tie cells and the revision ties.")
    say()
    say("  %-28s %8d cells %12.2f um2" % ("logic", len(logic), logic_area))
    say("  %-28s %8d cells %12.2f um2" % ("fill, decap and antenna", len(spacers), spacer_area))
    say("  %-28s %8d cells %12.2f um2" % ("spares", len(spares), spare_area))
    say("  %-28s %14.2f %%   (at least %.2f %%)" % ("spares over logic", share, SHARE_MIN))
    if used:
        used_area = sum(masters[spares[name][2].master].area for name in used)
        say("  %-28s %14.2f %%   (the used spares counted as logic)" % (
            "unused spares over logic", 100.0 * (spare_area - used_area) / (logic_area + used_area)))
    say()
    if round(share, 2) < SHARE_MIN:
        failures.append("spare area %.2f%% of the logic, under %.2f%%" % (share, SHARE_MIN))

    # ------------------------------------------------------------------------
    # 3. Distance from the logic to each kind
    # ------------------------------------------------------------------------

    pitch = grid["pitch_um"] if grid else None
    ymin = grid["region_ymin_um"] if grid else 0.0
    placed_logic = [cell for cell in logic if cell.placed and cell.centre[1] >= ymin]
    left_out = [cell for cell in logic if cell.placed and cell.centre[1] < ymin]
    centres = [cell.centre for cell in placed_logic]
    say("3. Distance from the logic to the nearest spare of each kind")
    say()
    say("Distance between cell centres, from each of the %d placed logic cells of the spare region to the" % len(placed_logic))
    say("nearest spare of the kind, against the grid pitch%s." % (" of %.2f um" % pitch if pitch else ""))
    if left_out:
        say("The region starts at y = %.2f um, above the channels: %d cells below it, in the rows under the" % (ymin, len(left_out)))
        say("channels and in the gaps between them, are left out.")
    say()
    say("  %-8s %5s %12s %9s %13s  %s" % ("kind", "sets", "farthest_um", "of_pitch", "beyond_pitch", "farthest logic cell (centre, um)"))
    far = {}
    for kind, master_name in KINDS:
        points = [members[kind].centre for members in sets.values() if kind in members]
        if not points or not centres:
            say("  %-8s %5d %12s" % (kind, len(points), "-"))
            continue
        distances = [nearest(centre, points) for centre in centres]
        worst = max(range(len(distances)), key=distances.__getitem__)
        beyond = 0
        if pitch:
            for cell, distance in zip(placed_logic, distances):
                if distance > pitch + 1e-6:
                    beyond += 1
                    far.setdefault(cell.name, [cell, 0.0, []])
                    far[cell.name][1] = max(far[cell.name][1], distance)
                    far[cell.name][2].append(kind)
        say("  %-8s %5d %12.2f %9s %13d  %s %s" % (
            kind, len(points), distances[worst],
            "%.2f" % (distances[worst] / pitch) if pitch else "-",
            beyond, plain(placed_logic[worst].name), location(placed_logic[worst])))
    if not centres:
        failures.append("no placed logic cells")
    if far:
        counts = {}
        for cell, distance, kinds in far.values():
            for kind in kinds:
                counts[kind] = counts.get(kind, 0) + 1
        say()
        say("%d logic cells stand farther than one pitch from a spare of some kind. They gather in the"
            % len(far))
        say("regions below, each made of touching %.0f um squares, the largest first." % REGION_BIN)
        say()
        say("  %-6s %6s %20s %20s %11s %6s" % ("region", "cells", "x_um", "y_um", "farthest_um", "kinds"))
        for number, region in enumerate(far_regions(list(far.values())), 1):
            xs = [cell.centre[0] for cell, distance, kinds in region]
            ys = [cell.centre[1] for cell, distance, kinds in region]
            say("  %-6d %6d %20s %20s %11.2f %6d" % (
                number, len(region), "%.2f - %.2f" % (min(xs), max(xs)), "%.2f - %.2f" % (min(ys), max(ys)),
                max(distance for cell, distance, kinds in region),
                len({kind for cell, distance, kinds in region for kind in kinds})))
        say()
        say("The %d farthest of them:" % min(FAR_LISTED, len(far)))
        say()
        say("  %-52s %20s %11s  %s" % ("cell", "centre_um", "farthest_um", "kinds beyond one pitch"))
        ranked = sorted(far.values(), key=lambda entry: -entry[1])
        for cell, distance, kinds in ranked[:FAR_LISTED]:
            say("  %-52s %20s %11.2f  %s" % (plain(cell.name), location(cell), distance,
                                             "all" if len(kinds) == len(KINDS) else " ".join(kinds)))
        failures.append("logic cells beyond one pitch of a spare: " + " ".join(
            "%s %d" % (kind, counts[kind]) for kind, master in KINDS if kind in counts))
    say()

    # ------------------------------------------------------------------------
    # 4. Revision ties
    # ------------------------------------------------------------------------

    say("4. Metal revision ties")
    say()
    bits = {}
    for cell in cells.values():
        if REVISION_NAME in cell.name and cell.master.startswith("sg13g2_tie"):
            bit = cell.name[:cell.name.rfind(".")]
            bits.setdefault(bit, []).append(cell)
    if not bits:
        say("The layout holds no revision ties.")
        failures.append("no revision ties")
    else:
        say("Each bit's pair must abut in one row and exactly one of its two ties may drive the read")
        say("logic. A pair's origin is the lower left corner of its west tie. The distance runs from the")
        say("centre of the pair to the centre of the nearest gate that it feeds.")
        say()
        say("  %-4s %-48s %-18s %-13s %-7s %5s  %-20s %11s" % (
            "bit", "ties, west to east", "origin_um", "side_by_side", "joined", "value", "read by", "distance_um"))
    numbered = []
    for position, bit in enumerate(sorted(bits)):
        found = re.search(r"\[(\d+)\]$", plain(bit))
        numbered.append((int(found.group(1)) if found else position, bit))
    joints = {}
    if options.revision_joints:
        for line in open(options.revision_joints):
            words = line.split("#", 1)[0].split()
            if words:
                joints[int(words[0])] = plain(words[1])
    value = 0
    readable = True
    used_bits = []
    for number, bit in sorted(numbered):
        pair = sorted(bits[bit], key=lambda cell: (cell.y, cell.x))
        in_use = any(plain(cell.name) in used_ties for cell in pair)
        if in_use:
            used_bits.append(number)
        names = "%s.{%s}" % (plain(bit), ",".join(plain(cell.name)[len(plain(bit)) + 1:] for cell in pair))
        problems = []
        if sorted(cell.master for cell in pair) != ["sg13g2_tiehi", "sg13g2_tielo"]:
            problems.append("ties %s" % " ".join(cell.master for cell in pair))

        side_by_side = "no"
        if len(pair) == 2:
            left, right = pair
            if abs(left.y - right.y) < 1e-6 and left.orient == right.orient:
                gap = right.x - (left.x + left.width)
                side_by_side = "yes" if abs(gap) < 1e-6 else "no, %.2f um" % gap
            else:
                side_by_side = "no, two rows"
        if side_by_side != "yes":
            problems.append("pair not side by side")

        joined = []
        readers = []
        for cell in pair:
            for pin, info in masters[cell.master].pins.items():
                if info["direction"] != "OUTPUT" or is_open(cell.name, pin):
                    continue
                joined.append(cell)
                for inst, load in nets[pin_net[(cell.name, pin)]]:
                    target = cells.get(inst)
                    if target is None or inst == cell.name:
                        continue
                    direction = masters[target.master].pins.get(load, {}).get("direction")
                    if direction == "INPUT":
                        readers.append(target)
        spare_joint = joints.get(number)
        if spare_joint and not joined:
            joined = [cells[by_plain[spare_joint]]] if spare_joint in by_plain else []
            if not joined:
                problems.append("joined to %s, no cell of the layout" % spare_joint)
            for cell in joined:
                for pin, info in masters[cell.master].pins.items():
                    if info["direction"] != "OUTPUT" or is_open(cell.name, pin):
                        continue
                    for inst, load in nets[pin_net[(cell.name, pin)]]:
                        target = cells.get(inst)
                        if target is not None and inst != cell.name and \
                                masters[target.master].pins.get(load, {}).get("direction") == "INPUT":
                            readers.append(target)
        elif spare_joint:
            problems.append("joined to its pair and to %s" % spare_joint)
        if len(joined) != 1:
            if not in_use:
                problems.append("joined to %d ties" % len(joined))
            readable = False
            bit_value = "-"
        else:
            bit_value = 1 if joined[0].master == "sg13g2_tiehi" else 0
            value |= bit_value << number

        middle = ((min(cell.box[0] for cell in pair) + max(cell.box[2] for cell in pair)) / 2,
                  (min(cell.box[1] for cell in pair) + max(cell.box[3] for cell in pair)) / 2)
        if readers:
            reader = min(readers, key=lambda cell: euclidean(middle, cell.centre))
            read_by = plain(reader.name) + ("" if len(readers) == 1 else " (+%d)" % (len(readers) - 1))
            distance = "%.2f" % euclidean(middle, reader.centre)
        else:
            read_by = "-"
            distance = "-"
            if len(joined) == 1 and not in_use:
                problems.append("feeds no gate")

        say("  %-4d %-48s %-18s %-13s %-7s %5s  %-20s %11s" % (
            number, names, "(%.2f, %.2f)" % (pair[0].x, pair[0].y), side_by_side,
            (" ".join(cell.master[7:].upper() for cell in joined) or "none") + (", used" if in_use else ""),
            bit_value, read_by, distance))
        for problem in problems:
            failures.append("revision bit %d %s" % (number, problem))
    if bits:
        say()
        if readable:
            say("METAL_REV reads %d (%d'b%s) from the joined ties." % (
                value, len(bits), format(value, "0%db" % len(bits))))
        elif used_bits:
            say("METAL_REV can't be read from the ties alone, since the metal change uses bit %s as logic."
                % ", ".join(str(number) for number in used_bits))
        else:
            say("METAL_REV can't be read, since a bit is not joined to exactly one tie.")
    say()

    # ------------------------------------------------------------------------
    # 5. Spares beside the register block
    # ------------------------------------------------------------------------

    section = 5
    if is_top:
        say("%d. Spares nearest the register block" % section)
        say()
        section += 1
        block = [cell for cell in logic if plain(cell.name).startswith(REGISTER_BLOCK) and cell.placed]
        if not block:
            say("The layout holds no cells of the register block (%s*)." % REGISTER_BLOCK)
            failures.append("no register block cells")
        else:
            box = (min(cell.box[0] for cell in block), min(cell.box[1] for cell in block),
                   max(cell.box[2] for cell in block), max(cell.box[3] for cell in block))
            say("The register block's %d cells (%s*) span x %.2f to %.2f um and y %.2f to %.2f um."
                % (len(block), REGISTER_BLOCK, box[0], box[2], box[1], box[3]))
            say("Distances run from that bounding box to the spare's centre, and are 0 inside it.")
            say()
            ranked = sorted(((distance_to_box(cell.centre, box), kind, cell)
                             for index, kind, cell in spares.values()), key=lambda entry: entry[0])
            flops = [entry for entry in ranked if entry[1] == "dff"][:1]
            gates = [entry for entry in ranked if entry[1] in GATES][:6]
            say("  %-5s %-8s %-22s %20s %12s" % ("rank", "kind", "cell", "centre_um", "distance_um"))
            for rank, (distance, kind, cell) in enumerate(flops, 1):
                say("  %-5s %-8s %-22s %20s %12.2f%s" % ("ff%d" % rank, kind, plain(cell.name), location(cell), distance,
                                                       "  used" if cell.name in used else ""))
            for rank, (distance, kind, cell) in enumerate(gates, 1):
                say("  %-5s %-8s %-22s %20s %12.2f%s" % ("g%d" % rank, kind, plain(cell.name), location(cell), distance,
                                                       "  used" if cell.name in used else ""))
            say()
            if not flops:
                failures.append("no spare flip-flop near the register block")
            elif pitch and flops[0][0] > pitch + 1e-6:
                failures.append("nearest spare dff %.2f um from the register block, over the pitch" % flops[0][0])
            if len(gates) < 6:
                failures.append("%d spare gates near the register block, 6 needed" % len(gates))
            elif pitch and gates[5][0] > pitch + 1e-6:
                failures.append("sixth-nearest spare gate %.2f um from the register block, over the pitch" % gates[5][0])
            if pitch:
                say("Both the nearest flip-flop and the sixth-nearest gate must lie within one pitch (%.2f um)." % pitch)
                say()

    # ------------------------------------------------------------------------
    # 6. Utilization
    # ------------------------------------------------------------------------

    say("%d. Utilization" % section)
    say()
    placed_area = sum(masters[cell.master].area for cell in cells.values()
                      if cell.placed and not masters[cell.master].is_block and not FILL_NAME.match(cell.master))
    macro_area = sum(masters[cell.master].area for cell in macros)
    with_spares = 100.0 * (placed_area + macro_area) / core_area
    start = None
    try:
        start = read_start(start_path)
        float(start["util"])
    except (OSError, KeyError, IndexError, ValueError):
        start = None
        failures.append("no starting utilization in %s" % start_path)
    target = read_target(root / "flow" / ("%s.settings.tcl" % level))

    say("At the start, the scan-swapped netlist of synthesis and the macros over the core, as the")
    say("floorplan check takes it. With spares, every placed standard cell except fill, spares")
    say("included, and the macros over the core. The core is the extent of the rows.")
    say()
    say("  %-18s %14s %14s" % ("", "start", "with spares"))
    say("  %-18s %14s %14.0f" % ("cell area um2", start["cell_um2"] if start else "-", placed_area))
    say("  %-18s %14s %14.0f" % ("macro area um2", start["macro_um2"] if start else "-", macro_area))
    say("  %-18s %14s %14.0f" % ("core area um2", "", core_area))
    say("  %-18s %14s %14.1f" % ("utilization %", start["util"] if start else "-", with_spares))
    if target is not None:
        say()
        say("The floorplan was sized for %.0f %% at the start." % (100 * target))
    say()
    return finish()


if __name__ == "__main__":
    sys.exit(main())
