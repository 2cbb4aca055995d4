#!/usr/bin/env python3
"""Derive the approved ASAP7 cell list and the don't-use lists from the installed kit.

The list is the kit's 7.5-track library (cell LEF and Liberty of every Vt
flavour and corner) less the cells that the fab's restricted list removes.
Nothing is ever added, so a cell that is not in the kit can never appear.
"""

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = ("SS", "TT", "FF")
VT_BY_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Physical-only cells, which carry no logic and stand outside the list
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Drive suffix such as x1, x12f, x4DC, xp33, x1p5, x2p67DC, x5p33
DRIVE = re.compile(r"x(\d*)(p\d+)?([A-Za-z]*)$")

# Inverting compounds: AOI and OAI families, and the chained A2O1A1I and O2A1O1I forms
INVERTING_COMPOUND = re.compile(r"^(AOI|OAI)\d+$|^[AO]\d?[AO]\d[AO0-9]*I$")

# Project rule beside the fab's list: these flops have no scan twin
NO_SCAN_TWIN = ("DFFHQx4", "DFFLQx4")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)


def liberty_cells(path):
    """Map cell name to its input pin count and whether it holds state, for one Liberty file."""
    cells = {}
    depth = 0
    cell = None
    in_pin = False
    for line in read_text(path).splitlines():
        stripped = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
            if match:
                cell = match.group(1)
                cells[cell] = {"inputs": 0, "sequential": False}
        elif cell and depth == 2:
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                cells[cell]["sequential"] = True
            if stripped.startswith("clock_gating_integrated_cell"):
                cells[cell]["sequential"] = True
            in_pin = bool(re.match(r"pin\s*\(", stripped))
        elif cell and depth == 3 and in_pin:
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and match.group(1) == "input":
                cells[cell]["inputs"] += 1
            if re.match(r"clock\s*:\s*true", stripped):
                cells[cell]["sequential"] = True
        depth += line.count("{") - line.count("}")
        if depth < 2:
            cell = None
    return cells


def split_name(cell):
    """Return (function, drive, vt) for NAME_ASAP7_75t_VT."""
    match = re.match(r"^(.+)_ASAP7_75t_(L|R|SL|SRAM)$", cell)
    if not match:
        return None
    base, suffix = match.groups()
    drive = DRIVE.search(base)
    function = base[: drive.start()] if drive else base
    return function, (drive.group(0) if drive else ""), VT_BY_SUFFIX[suffix]


def removal_reason(cell, info):
    function, drive, vt = split_name(cell)
    if re.search(r"x\d*p\d+", drive):
        return "fractional drive"
    if INVERTING_COMPOUND.match(function) and info["inputs"] > 4:
        return "inverting compound of %d inputs" % info["inputs"]
    if vt == "SLVT" and info["sequential"]:
        return "SLVT flop, latch or clock gate"
    return None


def write_lines(path, header, names):
    with open(path, "w") as handle:
        if header:
            handle.write(header + "\n")
        for name in names:
            handle.write(name + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/cells", help="output folder")
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lib_files = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_nldm_[0-9]*.lib*")))
    if len(lef_files) != 4 or not lib_files:
        sys.exit("cell_list: expected four cell LEF files and the NLDM Liberty under %s" % PLATFORM)

    # Kit contents
    lef_cells = set()
    for path in lef_files:
        lef_cells.update(lef_macros(path))

    liberty = {corner: {} for corner in CORNERS}
    for path in lib_files:
        corner = re.search(r"_(SS|TT|FF)_nldm_", path).group(1)
        liberty[corner].update(liberty_cells(path))

    missing_view = sorted(
        cell for cell in lef_cells
        if not PHYSICAL.match(cell) and any(cell not in liberty[corner] for corner in CORNERS))
    if missing_view:
        sys.exit("cell_list: cells without Liberty at every corner: " + " ".join(missing_view))

    unnamed = sorted(cell for cell in lef_cells if split_name(cell) is None)
    if unnamed:
        sys.exit("cell_list: cell names outside the kit's pattern: " + " ".join(unnamed))

    # Fab's restricted list
    physical = sorted(cell for cell in lef_cells if PHYSICAL.match(cell))
    approved = []
    removed = []
    for cell in sorted(lef_cells - set(physical)):
        reason = removal_reason(cell, liberty["SS"][cell])
        if reason:
            removed.append((cell, reason))
        else:
            approved.append(cell)

    # Don't-use lists
    removed_names = [cell for cell, _ in removed]
    no_scan_twin = [cell for cell in approved if split_name(cell)[0] + split_name(cell)[1] in NO_SCAN_TWIN]
    scan_and_gates = [cell for cell in approved if re.match(r"^(SDF|ICG)", cell)]
    synth_dont_use = sorted(set(removed_names + no_scan_twin + scan_and_gates))
    pnr_dont_use = sorted(set(removed_names + no_scan_twin))

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "approved.txt"),
                "# Generated by scripts/cell_list.py from the installed ASAP7 LEF and Liberty",
                approved)
    write_lines(os.path.join(args.out, "physical.txt"), None, physical)
    write_lines(os.path.join(args.out, "dont_use_synth.txt"), None, synth_dont_use)
    write_lines(os.path.join(args.out, "dont_use_pnr.txt"), None, pnr_dont_use)
    write_lines(os.path.join(args.out, "removed.tsv"), "cell\treason",
                ["%s\t%s" % row for row in removed])

    by_reason = {}
    for _, reason in removed:
        key = reason.split(" of ")[0]
        by_reason[key] = by_reason.get(key, 0) + 1
    print("kit cells: %d (%d physical)" % (len(lef_cells), len(physical)))
    print("approved: %d" % len(approved))
    for key, count in sorted(by_reason.items()):
        print("removed, %s: %d" % (key, count))
    print("synthesis don't-use: %d, place-and-route don't-use: %d" % (len(synth_dont_use), len(pnr_dont_use)))


if __name__ == "__main__":
    main()
