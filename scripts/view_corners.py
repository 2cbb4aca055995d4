#!/usr/bin/env python3
"""Corner order of a level's Liberty timing views.

A timing view written with several corners loaded can carry the slow
corner's clock to output in its fast view, which hides hold misses where the
view is used. Each of the level's three views must therefore be its own
corner's: for every clock-to-output arc and the clock insertion, the
smallest table value (least input slew and load) must rise strictly from the
fast view through the typical view to the slow view. Every view must hold
the same arcs. Exit 1 on any miss, on a missing or unread file, or on a view
without such arcs.
"""

import argparse
import os
import re
import sys

CORNERS = ("fast", "typical", "slow")
KINDS = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                   r'\s*\(\s*[\w.]*\s*\)\s*\{')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_arcs(path):
    """{(pin, related pin, type, table, n-th such arc): least value} of one view."""
    arcs = {}
    seen = {}
    pin = None
    timing = None
    table = None
    values = []
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if TIMING.match(line):
                if pin is None:
                    raise ValueError("%s: timing group outside a pin" % path)
                timing = {"related": None, "type": "combinational", "tables": {}}
                continue
            if timing is None:
                continue
            match = RELATED.match(line)
            if match:
                timing["related"] = match.group(1).strip()
                continue
            match = TYPE.match(line)
            if match:
                timing["type"] = match.group(1)
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                values = []
                continue
            if table is not None:
                if "values" in line or line.strip().startswith('"'):
                    values += [float(number) for number in NUMBER.findall(line.split("values", 1)[-1])]
                if line.strip() == "}":
                    if not values:
                        raise ValueError("%s: table %s of pin %s has no values" % (path, table, pin))
                    timing["tables"][table] = min(values)
                    table = None
                continue
            if line.strip() == "}":
                if timing["type"] in KINDS:
                    for name in TABLES:
                        if name in timing["tables"]:
                            key = (pin, timing["related"], timing["type"], name)
                            count = seen.get(key, 0)
                            seen[key] = count + 1
                            arcs[key + (count,)] = timing["tables"][name]
                timing = None
    return arcs


def check(folder, level):
    problems = []
    views = {}
    for corner in CORNERS:
        path = os.path.join(folder, "%s_%s.lib" % (level, corner))
        try:
            views[corner] = read_arcs(path)
        except (OSError, ValueError) as error:
            problems.append("cannot read %s: %s" % (path, error))
    if problems:
        return problems, 0
    for corner in CORNERS:
        if not views[corner]:
            problems.append("%s view has no clock-to-output or insertion arcs" % corner)
        for other in CORNERS:
            missing = set(views[other]) - set(views[corner])
            if missing:
                problems.append("%s view lacks %d arcs of the %s view, such as %s"
                                % (corner, len(missing), other, sorted(missing)[0]))
    if problems:
        return problems, 0
    for key in sorted(views["slow"]):
        fast, typical, slow = (views[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            problems.append("%s %s %s %s #%d: fast %.2f, typical %.2f, slow %.2f" % (key + (fast, typical, slow)))
    return problems, len(views["slow"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder with LEVEL_fast.lib, LEVEL_typical.lib, LEVEL_slow.lib")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    problems, count = check(args.views, args.level)
    for problem in problems[:20]:
        print("FAIL %s: %s" % (args.level, problem))
    if len(problems) > 20:
        print("FAIL %s: and %d more" % (args.level, len(problems) - 20))
    if problems:
        print("view corners %s: FAIL" % args.level)
        return 1
    print("view corners %s: PASS, %d arcs rise from fast through typical to slow" % (args.level, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
