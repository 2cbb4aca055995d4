#!/usr/bin/env python3
"""Sign-off targets of one level that the sign-off command does not measure."""

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CORNER_SPAN_UM = 10.0

# The specification's targets, by level
TARGETS = {
    "idg_part": {
        "macros": ["fakeram_256x128"],
        "macro_lefs": ["$PLATFORM/lef/fakeram_256x128.lef"],
        "die_um": (120.00, 117.18),
        "start_utilization": 0.53,
        "ir_drop_pct": 1.0,
        "pin_rules": [("sg_*", "north"), ("*", "south")],
        "pin_summary": "sg_ north, others south",
        "corner_pins": [],
    },
    "idg_top": {
        "macros": ["fakeram7_256x256", "idg_part"],
        "macro_lefs": ["$PLATFORM/lef/fakeram7_256x256.lef", "build/idg_part/idg_part.lef"],
        "die_um": (536.11, 336.96),
        "aspect": 1.60,
        "partition_channel_um": 12.0,
        "ir_drop_pct": 2.0,
        "pin_rules": [("sg*", "north"), ("tin_*", "south"), ("tout_*", "south"), ("clk_*", "south"),
                      ("rst_*", "south"), ("scan_*", "south")],
        "pin_summary": "sg north, others south, clk_core %.0f um from SW" % CORNER_SPAN_UM,
        "corner_pins": ["clk_core", "rst_core_n"],
    },
}
SLVT_MAX = 0.28
HOLD_AREA_MAX = 0.10
SIZE_TOLERANCE_UM = 0.3
ASPECT_TOLERANCE = 0.03
UTILIZATION_TOLERANCE = 0.02


class Unreadable(Exception):
    pass


# Views

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable("missing LEF %s" % path)
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable("missing DEF %s" % path)
    design = {"components": [], "pins": {}, "rows": []}
    section = None
    buffer = []
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Unreadable("die of more than four corners in %s" % path)
                    design["die"] = numbers
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]),
                                           int(fields[9]), int(fields[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            if section == "components":
                fields = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                design["components"].append((fields[1], fields[2], place and (int(place.group(1)), int(place.group(2)), place.group(3))))
            else:
                name = statement.split()[1]
                if "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement):
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                design["pins"][name] = place and (int(place.group(1)), int(place.group(2)))
    for key in ("dbu", "die"):
        if key not in design:
            raise Unreadable("no %s in %s" % (key.upper(), path))
    if not design["components"]:
        raise Unreadable("no components in %s" % path)
    return design


def cell_areas(design, sizes, macros):
    """Standard-cell area, physical-only cells and macros aside, with the instances."""
    cells = []
    for name, master, _ in design["components"]:
        if PHYSICAL.match(master) or master in macros:
            continue
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        width, height = sizes[master]
        cells.append((name, master, width * height))
    return cells


def row_area(design):
    if not design["rows"]:
        raise Unreadable("no rows")
    dbu = design["dbu"]
    return sum(r[2] * r[4] / dbu * 0.27 for r in design["rows"])


def macro_boxes(design, sizes, macros):
    dbu = design["dbu"]
    boxes = []
    for name, master, place in design["components"]:
        if master not in macros:
            continue
        if place is None:
            raise Unreadable("macro %s is not placed" % name)
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, place[0] / dbu, place[1] / dbu, place[0] / dbu + width, place[1] / dbu + height))
    return boxes


# Rows of the table

class Table:
    def __init__(self, level, source):
        self.level = level
        self.source = source
        self.rows = []

    def add(self, target, limit, measured, verdict):
        self.rows.append((target, limit, measured, verdict))

    def judge(self, target, limit, measured, passed):
        self.add(target, limit, measured, "pass" if passed else "FAIL")

    def fail(self, target, limit, reason):
        self.add(target, limit, reason, "FAIL")

    def show(self):
        print("Targets of %s (%s)" % (self.level, self.source))
        print()
        widths = [max(len(str(row[i])) for row in self.rows + [("target", "limit", "measured", "verdict")])
                  for i in range(4)]
        header = ("target", "limit", "measured", "verdict")
        for row in [header] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        failed = sum(1 for row in self.rows if row[3] == "FAIL")
        print()
        print("targets %s: %s" % (self.level, "FAIL (%d)" % failed if failed else "PASS"))
        return 1 if failed else 0


def measure(table, args, spec, sizes):
    macros = set(spec["macros"])
    placed = read_def(args.layout)
    dbu = placed["dbu"]
    cells = cell_areas(placed, sizes, macros)
    area = sum(c[2] for c in cells)

    # Outline, which is the die at both levels
    die = placed["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    table.judge("outline", "%.2f x %.2f um" % spec["die_um"], "%.2f x %.2f um" % (width, height),
                all(abs(a - b) <= SIZE_TOLERANCE_UM for a, b in zip((width, height), spec["die_um"])))
    if "aspect" in spec:
        table.judge("aspect", "%.2f:1 +/- %.2f" % (spec["aspect"], ASPECT_TOLERANCE), "%.3f:1" % (width / height),
                    abs(width / height - spec["aspect"]) <= ASPECT_TOLERANCE)

    # Starting utilization: the floorplan's cells over its rows, which are the
    # area that macros, halos and keep-outs leave
    if "start_utilization" in spec:
        try:
            start = read_def(args.floorplan)
            start_area = sum(c[2] for c in cell_areas(start, sizes, macros))
            utilization = start_area / row_area(start)
            goal = spec["start_utilization"]
            table.judge("starting utilization", "%.0f%% +/- %.0f" % (100 * goal, 100 * UTILIZATION_TOLERANCE),
                        "%.1f%% (%.0f um2 over %.0f um2 of rows)" % (100 * utilization, start_area, row_area(start)),
                        abs(utilization - goal) <= UTILIZATION_TOLERANCE)
        except Unreadable as error:
            table.fail("starting utilization", "%.0f%%" % (100 * spec["start_utilization"]), str(error))
    table.add("utilization now", "", "%.1f%% (%.0f um2 over %.0f um2 of rows)" % (
        100 * area / row_area(placed), area, row_area(placed)), "info")

    # Threshold voltage and hold cells
    slvt = sum(1 for c in cells if c[1].endswith("_ASAP7_75t_SL"))
    table.judge("SLVT instances", "<= %.0f%%" % (100 * SLVT_MAX), "%.1f%% (%d of %d)" % (100 * slvt / len(cells), slvt, len(cells)),
                slvt / len(cells) <= SLVT_MAX)
    hold = [c for c in cells if any(fnmatch.fnmatchcase(c[0], p) for p in args.hold_pattern)]
    hold_area = sum(c[2] for c in hold)
    table.judge("hold cell area", "< %.0f%%" % (100 * HOLD_AREA_MAX),
                "%.2f%% (%.1f um2 in %d named %s)" % (100 * hold_area / area, hold_area, len(hold), " ".join(args.hold_pattern)),
                hold_area / area < HOLD_AREA_MAX)

    # Channels between partitions
    if "partition_channel_um" in spec:
        parts = sorted(b for b in macro_boxes(placed, sizes, {"idg_part"}))
        parts.sort(key=lambda box: box[1])
        if len(parts) != 4:
            table.fail("partition channels", "<= %.0f um" % spec["partition_channel_um"], "%d partitions placed" % len(parts))
        else:
            gaps = [parts[i + 1][1] - parts[i][3] for i in range(3)]
            in_row = max(p[2] for p in parts) - min(p[2] for p in parts) < 0.01
            table.judge("partition channels", "<= %.0f um" % spec["partition_channel_um"],
                        " ".join("%.2f" % gap for gap in gaps) + " um" + ("" if in_row else ", not in one row"),
                        in_row and max(gaps) <= spec["partition_channel_um"] and min(gaps) >= 0)

    # Pin sides
    misplaced = []
    for name, place in sorted(placed["pins"].items()):
        if place is None:
            misplaced.append("%s unplaced" % name)
            continue
        x, y = (place[0] - die[0]) / dbu, (place[1] - die[1]) / dbu
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        edge = min(distances, key=distances.get)
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in spec["pin_rules"] if fnmatch.fnmatchcase(base, pattern)), None)
        if wanted is None:
            misplaced.append("%s has no rule" % name)
        elif edge != wanted:
            misplaced.append("%s on the %s edge" % (name, edge))
        elif base in spec["corner_pins"] and x > CORNER_SPAN_UM:
            misplaced.append("%s %.1f um from the southwest corner" % (name, x))
    table.judge("pin sides", spec["pin_summary"], "%d of %d pins off their side%s" % (
        len(misplaced), len(placed["pins"]), ": " + "; ".join(misplaced[:3]) if misplaced else ""), not misplaced)


def cell_report(table, args, spec):
    if not args.netlist or not os.path.exists(args.netlist):
        table.fail("cell list", "approved list only", "no netlist %s" % args.netlist)
        return
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_report.py"),
               args.netlist, "--top", args.level, "--approved", args.approved]
    for macro in spec["macros"]:
        command += ["--macro", macro]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else result.stderr.strip()[-200:]
    table.judge("cell list", "approved list only", "%s (%s)" % (last, os.path.basename(args.netlist)),
                result.returncode == 0 and last == "cell report: PASS")


def ir_drop(table, args, spec):
    limit = "<= %.1f%%" % spec["ir_drop_pct"]
    if not os.path.exists(args.signoff_report):
        table.fail("static IR drop", limit, "no sign-off report %s" % args.signoff_report)
        return
    try:
        with open(args.signoff_report) as handle:
            report = json.load(handle)
        value = report["figures"]["ir_drop_pct"]
        table.judge("static IR drop", limit, "%.2f%% (sign-off report)" % value, float(value) <= spec["ir_drop_pct"])
    except (ValueError, KeyError, TypeError):
        table.fail("static IR drop", limit, "no ir_drop_pct in %s" % args.signoff_report)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--layout", help="placed or routed DEF (default: the level's latest stage)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: build/LEVEL/1_floorplan.def)")
    parser.add_argument("--netlist", help="the level's netlist for the cell-list report")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--signoff-report", help="default: build/signoff/LEVEL/report.json")
    parser.add_argument("--hold-pattern", action="append", help="instance name pattern of hold cells (default hold[0-9]*)")
    args = parser.parse_args()
    spec = TARGETS[args.level]
    args.hold_pattern = args.hold_pattern or ["hold[0-9]*"]
    args.floorplan = args.floorplan or "build/%s/1_floorplan.def" % args.level
    args.signoff_report = args.signoff_report or "build/signoff/%s/report.json" % args.level
    if not args.layout:
        stages = sorted(glob.glob("build/%s/[0-9]*_*.def" % args.level),
                        key=lambda p: int(os.path.basename(p).split("_")[0]))
        args.layout = stages[-1] if stages else "build/%s/(no stage DEF)" % args.level

    table = Table(args.level, args.layout)
    try:
        sizes = read_lef_sizes([os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
                               + [lef.replace("$PLATFORM", PLATFORM) for lef in spec["macro_lefs"]])
        measure(table, args, spec, sizes)
    except (Unreadable, OSError, ValueError, IndexError, ZeroDivisionError) as error:
        table.fail("layout figures", "readable", str(error))
    cell_report(table, args, spec)
    ir_drop(table, args, spec)
    return table.show()


if __name__ == "__main__":
    sys.exit(main())
