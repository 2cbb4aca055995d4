#!/usr/bin/env python3
"""Cell-list report of one level's netlist against the approved ASAP7 list.

Every standard cell of the level must be on the approved list, fillers, decaps
and taps aside, and SLVT cells may make up at most the given share of the
level's standard-cell instances. Hardened blocks and macros are named with
--macro and are not counted. Exit 1 on any miss, including a netlist that
cannot be read.

A routed netlist leaves the fillers out. With --layout, the report takes the
physical-only cells from the routed DEF and holds every other cell count of
the DEF to the netlist's.
"""

import argparse
import collections
import fnmatch
import re
import sys

KIT_CELL = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify",
}

# Cells that the layout adds, told apart by their instance names
ROLES = (
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)")),
    ("hold repair", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing and design repair", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|remap|clone|gate_clone)")),
    ("scan enable buffers", re.compile(r"^scan_enable_buffer")),
)
TIE = re.compile(r"^TIE(HI|LO)")

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<string>\"(?:\\.|[^\"])*\")"
    r"|(?P<symbol>.)",
    re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value, kind = value[1:], "name"
        yield kind, value


def read_netlist(path, instances=None):
    """Map module name to a Counter of instantiated cell or module names.

    With instances, a dict, also map each module to its (cell, instance) pairs.
    """
    with open(path, errors="replace") as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0
    current = None
    statement = []
    while position < len(stream):
        kind, value = stream[position]
        position += 1
        if current is None:
            if kind == "name" and value in ("module", "macromodule"):
                if position >= len(stream) or stream[position][0] != "name":
                    raise NetlistError("module without a name")
                current = stream[position][1]
                modules[current] = collections.Counter()
                if instances is not None:
                    instances[current] = []
                position += 1
                statement = ["header"]
            continue
        if kind == "name" and value == "endmodule":
            current = None
            continue
        if value == ";" and kind == "symbol":
            instance = record_statement(statement, modules[current], path)
            if instance and instances is not None:
                instances[current].append(instance)
            statement = []
            continue
        statement.append((kind, value))
    if current is not None:
        raise NetlistError("%s ends inside module %s" % (path, current))
    return modules


def record_statement(statement, cells, path):
    if not statement or statement == ["header"] or statement[0] == "header":
        return None
    kind, value = statement[0]
    if kind != "name" or value in KEYWORDS:
        return None
    # CELL [#(...)] NAME ( ... )
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        depth = 0
        index += 1
        while index < len(statement):
            if statement[index][1] == "(":
                depth += 1
            elif statement[index][1] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    if index + 1 >= len(statement) or statement[index][0] != "name" or statement[index + 1][1] != "(":
        raise NetlistError("%s: unread statement starting with %s" % (path, value))
    cells[value] += 1
    return value, statement[index][1]


def flatten(modules, top, macros, memo=None, stack=()):
    """Leaf cells of one module with every submodule expanded."""
    if memo is None:
        memo = {}
    if top in memo:
        return memo[top]
    if top in stack:
        raise NetlistError("module %s instantiates itself" % top)
    leaves = collections.Counter()
    for cell, count in modules[top].items():
        if cell in modules and not any(fnmatch.fnmatch(cell, pattern) for pattern in macros):
            for leaf, inner in flatten(modules, cell, macros, memo, stack + (top,)).items():
                leaves[leaf] += inner * count
        else:
            leaves[cell] += count
    memo[top] = leaves
    return leaves


def read_layout(path):
    """Counter of the masters of a DEF's components."""
    masters = collections.Counter()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    raise NetlistError("%s has no whole COMPONENTS section" % path)


def role(cell, instance):
    if TIE.match(cell):
        return "tie cells"
    for name, pattern in ROLES:
        if pattern.match(instance):
            return name
    return "synthesized logic"


def read_list(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="name pattern of a hardened block or macro, not counted")
    parser.add_argument("--slvt-max", type=float, default=0.28)
    parser.add_argument("--layout", help="routed DEF of the same level, for the fillers")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        approved = read_list(args.approved)
        if not approved:
            raise NetlistError("empty approved list %s" % args.approved)
        instances = {}
        modules = read_netlist(args.netlist, instances)
        if args.top not in modules:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
        leaves = flatten(modules, args.top, args.macro)
        layout = read_layout(args.layout) if args.layout else None
    except (OSError, NetlistError) as error:
        print("cell report: FAIL: %s" % error)
        sys.exit(1)

    # Sort the level's leaves
    by_vt = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    misses = []
    for cell, count in sorted(leaves.items()):
        if any(fnmatch.fnmatch(cell, pattern) for pattern in args.macro):
            macros[cell] += count
            continue
        match = KIT_CELL.match(cell)
        if not match:
            misses.append((cell, count, "not a cell of the kit"))
            continue
        if PHYSICAL.match(cell):
            physical[cell] += count
            continue
        by_vt[VT_NAMES[match.group(2)]] += count
        if cell not in approved:
            misses.append((cell, count, "not on the approved list"))

    # Fillers from the layout, and every other count held to it
    if layout is not None:
        for cell, count in sorted(layout.items()):
            if PHYSICAL.match(cell):
                if physical[cell] not in (0, count):
                    misses.append((cell, count, "%d in the layout, %d in the netlist" % (count, physical[cell])))
                physical[cell] = count
        for cell in sorted(set(layout) | set(leaves)):
            if not PHYSICAL.match(cell) and layout[cell] != leaves[cell]:
                misses.append((cell, layout[cell], "in the layout, against %d in the netlist" % leaves[cell]))

    # Roles of the cells in the level's own module
    roles = collections.Counter()
    if len(modules) == 1 or all(cell not in modules for cell in modules[args.top]):
        for cell, instance in instances[args.top]:
            if KIT_CELL.match(cell) and not PHYSICAL.match(cell) and \
                    not any(fnmatch.fnmatch(cell, pattern) for pattern in args.macro):
                roles[role(cell, instance)] += 1

    total = sum(by_vt.values())
    slvt_share = by_vt["SLVT"] / total if total else 0.0

    lines.append("Cell list report: %s (%s)" % (args.top, args.netlist))
    lines.append("")
    lines.append("%-28s %10s" % ("group", "instances"))
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        lines.append("%-28s %10d" % (vt, by_vt[vt]))
    lines.append("%-28s %10d" % ("standard cells", total))
    lines.append("%-28s %10d" % ("fillers, decaps, taps", sum(physical.values())))
    for cell, count in sorted(macros.items()):
        lines.append("%-28s %10d" % (cell, count))
    lines.append("")
    lines.append("SLVT share: %.1f%% of standard-cell instances (limit %.0f%%)"
                 % (100 * slvt_share, 100 * args.slvt_max))
    if total == 0:
        lines.append("MISS: the level has no standard cells")
        failed = True
    if slvt_share > args.slvt_max:
        lines.append("MISS: SLVT share over the limit")
        failed = True
    for cell, count, reason in misses:
        lines.append("MISS: %d x %s, %s" % (count, cell, reason))
        failed = True

    if roles:
        lines.append("")
        lines.append("%-28s %10s" % ("role (by instance name)", "instances"))
        for name in [name for name, _ in ROLES] + ["tie cells", "synthesized logic"]:
            lines.append("%-28s %10d" % (name, roles[name]))

    lines.append("")
    lines.append("%-36s %-5s %10s  %s" % ("standard cell", "Vt", "instances", "approved"))
    for cell, count in sorted(leaves.items()):
        match = KIT_CELL.match(cell)
        if not match or PHYSICAL.match(cell) or any(fnmatch.fnmatch(cell, pattern) for pattern in args.macro):
            continue
        lines.append("%-36s %-5s %10d  %s" % (cell, VT_NAMES[match.group(2)], count,
                                              "yes" if cell in approved else "NO"))
    lines.append("")
    lines.append("%-36s %10s  %s" % ("filler, decap or tap", "instances", "source"))
    for cell, count in sorted(physical.items()):
        lines.append("%-36s %10d  %s" % (cell, count, "netlist" if leaves[cell] else "layout"))
    if not physical:
        lines.append("none")
    lines.append("")
    lines.append("cell report: %s" % ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
