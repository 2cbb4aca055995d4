#!/usr/bin/env python3
"""Load test of the hand-off folders in the open timer.

For each level, mode and corner (slow for setup, fast for hold), a fresh sta
session reads the level's hand-off views and SDC through
scripts/handoff_load.tcl. The session runs under strace, so that every file it
opens is known. Exit 1 on any failure.
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("idg_part", "idg_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
VIEW_CORNERS = ("slow", "typical", "fast")

# Kit Liberty read with the views, the only files allowed from outside the
# hand-off folders. The standard cells are those that the layout reads at
# each corner.
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LIBRARIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))
SRAM = {"idg_part": "fakeram_256x128", "idg_top": "fakeram7_256x256"}

# System files that the timer itself opens
SYSTEM_PREFIXES = ("/etc/", "/lib/", "/lib64/", "/usr/lib/", "/usr/lib64/", "/usr/share/tcltk/",
                   "/usr/share/locale/", "/proc/", "/sys/", "/dev/")

# Warnings that the kit's own files give. Physical-only cells (taps, fillers,
# decaps) have no Liberty view, so the timer makes them black boxes.
KNOWN_WARNINGS = (
    re.compile(r"^Warning 1212: \S+/platforms/asap7/lib/\S+ line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 198: \S+ line \d+, module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found\. "
               r"Creating black box for \S+\.$"),
)

# Warnings that the shift mode's SDC brings: it holds the clock gates' test
# pins at 0 against the 1 that the mode propagates to them (see
# scripts/handoff_sdc.tcl).
SHIFT_WARNINGS = (
    re.compile(r"^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$"),
)

OPEN_CALL = re.compile(r'^\d+\s+(?:open|openat|openat2)\((?:[^,]+, )?"([^"]*)".*?= (-?\d+)(?: (\w+))?')


def kit_files(level, corner):
    tag = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    files = []
    for vt in ("R", "L", "SL"):
        for group, tail in CELL_LIBRARIES:
            files.append(os.path.join(PLATFORM, "lib", "NLDM",
                                      "asap7sc7p5t_%s_%sVT_%s_nldm_%s" % (group, vt, tag, tail)))
    files.append(os.path.join(PLATFORM, "lib", "NLDM", SRAM[level] + ".lib"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder):
    """Map file name to (size, sha256) in each table of the manifest: own, partition, kit."""
    tables = {"own": {}, "partition": {}, "kit": {}}
    table = None
    with open(os.path.join(folder, "MANIFEST.txt")) as handle:
        for line in handle:
            if line.startswith("Files read from the partition"):
                table = tables["partition"]
            elif line.startswith("Kit files"):
                table = tables["kit"]
            elif line.startswith("Files"):
                table = tables["own"]
            fields = line.split()
            if table is not None and len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                table[fields[0]] = (int(fields[1]), fields[2])
    return tables


def compare(folder, files, what):
    problems = []
    for name, (size, digest) in sorted(files.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append("%s %s missing" % (what, name))
        elif os.path.getsize(path) != size or sha256(path) != digest:
            problems.append("%s %s differs from the manifest" % (what, name))
    return problems


def check_folder(level, folder, part_folder):
    """Every view present and as the manifest gives it."""
    problems = []
    expected = ["%s.gds" % level, "%s.lef" % level, "%s.v" % level, "%s_cells.txt" % level]
    expected += ["%s_%s.%s" % (level, corner, kind) for corner in VIEW_CORNERS for kind in ("lib", "spef")]
    expected += ["%s.%s.sdc" % (level, mode) for mode in MODES]
    try:
        tables = read_manifest(folder)
    except OSError as error:
        return ["%s: no manifest (%s)" % (level, error)]
    for name in expected:
        if name not in tables["own"]:
            problems.append("%s: %s not in the manifest" % (level, name))
    problems += compare(folder, tables["own"], "%s: file" % level)
    for name in sorted(os.listdir(folder)):
        if name != "MANIFEST.txt" and name not in tables["own"]:
            problems.append("%s: %s is not in the manifest" % (level, name))
    problems += compare(PLATFORM, tables["kit"], "%s: kit file" % level)
    for corner in CORNERS:
        for path in kit_files(level, corner):
            if os.path.relpath(path, PLATFORM) not in tables["kit"]:
                problems.append("%s: kit file %s not in the manifest" % (level, path))
    if level == "idg_top":
        if not tables["partition"]:
            problems.append("idg_top: the manifest names no partition files")
        problems += compare(part_folder, tables["partition"], "idg_top: partition file")
    return problems


def opened_files(trace):
    """(path, error) of every open in an strace log.

    A failed open is the loader or Tcl searching their paths, and a file that
    a view names but cannot be opened stops the session with an error.
    """
    found = []
    with open(trace, errors="replace") as handle:
        for line in handle:
            match = OPEN_CALL.match(line)
            if match:
                found.append((match.group(1), match.group(3) if match.group(2) == "-1" else None))
    return found


def run_session(level, mode, corner, args):
    folder = os.path.realpath(os.path.join(args.handoff, level))
    part_folder = os.path.realpath(os.path.join(args.handoff, "idg_part"))
    name = "%s_%s_%s" % (level, mode, corner)
    log = os.path.join(args.work, name + ".log")
    trace = os.path.join(args.work, name + ".strace")
    kit = kit_files(level, corner)
    environment = dict(os.environ, LOAD_LEVEL=level, LOAD_MODE=mode, LOAD_CORNER=corner,
                       LOAD_FOLDER=folder, LOAD_PART_FOLDER=part_folder, LOAD_KIT_LIBS=" ".join(kit))
    command = ["strace", "-f", "-qq", "-e", "trace=open,openat,openat2", "-o", trace,
               args.sta, "-no_splash", "-exit", args.script]
    problems = []
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, ["time-out after %d s" % args.timeout], {}
    if status != 0:
        problems.append("timer exit %d" % status)

    # Log
    figures = {}
    with open(log, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            problems.append(line)
        elif re.match(r"^(Warning|\[WARNING)", line) and not any(
                known.match(line) for known in KNOWN_WARNINGS + (SHIFT_WARNINGS if mode == "shift" else ())):
            problems.append(line)
        match = re.match(r"^worst slack (max|min) (-?[\d.]+)$", line)
        if match:
            figures["slack"] = float(match.group(2))
        match = re.match(r"^tns (max|min) (-?[\d.]+)$", line)
        if match:
            figures["tns"] = float(match.group(2))
        match = re.match(r"^Found (\d+) unannotated drivers\.$", line)
        if match:
            figures["unannotated"] = int(match.group(1))
        match = re.match(r"^unconstrained endpoints: (\d+)$", line)
        if match:
            figures["untimed"] = int(match.group(1))
        match = re.match(r"^unconstrained endpoints without a rising clock edge: (\d+)", line)
        if match:
            figures["no_edge"] = int(match.group(1))
            if figures["no_edge"]:
                problems.append(line)
        match = re.match(r"^unannotated drivers with a load: (\d+)", line)
        if match:
            figures["loaded"] = int(match.group(1))
            if figures["loaded"]:
                problems.append(line)
    if "handoff load: %s %s %s done" % (level, mode, corner) not in text:
        problems.append("the session did not reach its end")
    if "slack" not in figures:
        problems.append("no worst slack in the log")
    if "unannotated" not in figures or "loaded" not in figures:
        problems.append("no parasitic annotation in the log")
    if "untimed" not in figures or "no_edge" not in figures:
        problems.append("no count of unconstrained endpoints in the log")

    # Files opened
    allowed = {os.path.realpath(path) for path in kit + [args.script]}
    roots = [folder + os.sep] + ([part_folder + os.sep] if level == "idg_top" else [])
    outside = set()
    opened = opened_files(trace)
    seen = {os.path.realpath(path) for path, error in opened if not error}
    for path in (args.script, os.path.join(folder, "%s.%s.sdc" % (level, mode))):
        if os.path.realpath(path) not in seen:
            problems.append("the trace does not show %s opened, so it was not read right" % path)
    for path, error in opened:
        if error:
            continue
        real = os.path.realpath(path)
        if real in allowed or any(real.startswith(root) for root in roots):
            continue
        if real.startswith(SYSTEM_PREFIXES):
            continue
        outside.add(path)
    for path in sorted(outside):
        problems.append("read from outside the hand-off: %s" % path)
    return name, problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--script", default="scripts/handoff_load.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.script = os.path.realpath(args.script)
    os.makedirs(args.work, exist_ok=True)

    failures = []
    for tool in ("strace", args.sta):
        if shutil.which(tool) is None:
            failures.append("%s not found" % tool)
    for level in args.levels:
        for problem in check_folder(level, os.path.join(args.handoff, level), os.path.join(args.handoff, "idg_part")):
            failures.append(problem)
    if failures:
        for problem in failures:
            print("FAIL %s" % problem)
        print("handoff check: FAIL")
        return 1

    sessions = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, problems, figures in pool.map(lambda session: run_session(*session, args), sessions):
            results[name] = (problems, figures)

    print("%-9s %-6s %-6s %-6s %12s %12s %12s %12s  %s" % ("level", "mode", "corner", "check", "worst (ps)",
                                                         "total (ps)", "unannotated", "untimed", "verdict"))
    for level, mode, corner in sessions:
        name = "%s_%s_%s" % (level, mode, corner)
        problems, figures = results[name]
        check = "hold" if corner == "fast" else "setup"
        print("%-9s %-6s %-6s %-6s %12s %12s %12s %12s  %s" % (
            level, mode, corner, check,
            "%.2f" % figures["slack"] if "slack" in figures else "-",
            "%.2f" % figures["tns"] if "tns" in figures else "-",
            figures.get("unannotated", "-"), figures.get("untimed", "-"), "FAIL" if problems else "ok"))
        for problem in problems[:20]:
            print("    %s" % problem)
        if len(problems) > 20:
            print("    and %d more, see %s" % (len(problems) - 20, os.path.join(args.work, name + ".log")))
        if problems:
            failures.append(name)
    print("handoff check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
