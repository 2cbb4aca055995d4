#!/usr/bin/env python3
"""Pins of the top's hand-off abstract and timing views against the floorplan.

The rules are those of the Gianyar-IDG specification, sections Floorplan (Top
pins, Top placement) and Power (Grid). The LEF, the Liberty at every corner
and the routed netlist must also name the same pins in the same directions.
Exit 1 on any miss, including a view that cannot be read.
"""

import argparse
import collections
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
EDGE_TOLERANCE = 0.005

# Partition G spans x = 9.792 + 132.048 G to 120.096 um further east: the
# partition row stands centred on the core, which is 15 um wider than the row
# (specification, section Floorplan, Top placement; run 026)
PARTITION_X = 9.792
PARTITION_STEP = 132.048
PARTITION_WIDTH = 120.096

# Planned pins of the top: counts, layer and pitch (um)
NORTH_COUNT = 268
NORTH_PITCH = 0.288
SOUTH_COUNT = 778
SOUTH_PITCH = 0.480
CORNER_PINS = ("clk_core", "rst_core_n")
CORNER_REACH = 10.0
CENTRE_PINS = ("clk_noc", "rst_noc_n")
SIGNAL_LAYER = "M5"
SUPPLY_LAYER = "M9"


class ViewError(Exception):
    pass


def read_lef(path, level):
    """Die size and a dict of pins: direction, use and a list of (layer, rect)."""
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:2] == ["MACRO", level]:
                inside = True
            elif not inside:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and fields[0] == "DIRECTION":
                pins[pin]["direction"] = fields[1].lower()
            elif pin and fields[0] == "USE":
                pins[pin]["use"] = fields[1]
            elif pin and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and fields[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in fields[1:5])))
            elif pin and fields[:2] == ["END", pin]:
                pin = None
            elif fields[:2] == ["END", level]:
                break
    if size is None or not pins:
        raise ViewError("%s holds no macro %s with pins" % (path, level))
    return size, pins


def read_liberty(path, level):
    """Dict of signal pins with direction and clock flag, and the set of supply pins."""
    pins = {}
    supplies = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            if cell != level:
                continue
            match = re.match(r'\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                supplies.add(match.group(1))
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins[pin] = {"direction": None, "clock": False}
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if pin and match and pins[pin]["direction"] is None:
                pins[pin]["direction"] = match.group(1)
            if pin and re.match(r"\s*clock\s*:\s*true", line):
                pins[pin]["clock"] = True
    if not pins:
        raise ViewError("%s holds no cell %s with pins" % (path, level))
    return pins, supplies


def read_ports(path, level):
    """Bit-level ports of the level's module in a structural netlist, with directions."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(level), text, re.S)
    if not match:
        raise ViewError("no module %s in %s" % (level, path))
    ports = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1)):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError("module %s in %s has no ports" % (level, path))
    return ports


def side(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 <= EDGE_TOLERANCE:
        return "south"
    if y1 >= height - EDGE_TOLERANCE:
        return "north"
    if x0 <= EDGE_TOLERANCE:
        return "west"
    if x1 >= width - EDGE_TOLERANCE:
        return "east"
    return "inside"


def group(name):
    """Port group: sgN, tin, tout, scan or the port's own name."""
    match = re.match(r"^(sg\d|tin|tout)_", name)
    if match:
        return match.group(1)
    if name.startswith("scan_"):
        return "scan"
    return name


def smallest_gap(positions):
    positions = sorted(positions)
    gaps = [right - left for left, right in zip(positions, positions[1:])]
    return min(gaps) if gaps else None, collections.Counter(round(gap, 3) for gap in gaps).most_common(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="the top's hand-off folder")
    parser.add_argument("--level", default="idg_top")
    parser.add_argument("--part-folder", required=True, help="the partition's hand-off folder")
    args = parser.parse_args()

    rows = []

    def rule(name, found, passed):
        rows.append((name, found, passed))

    try:
        (width, height), lef = read_lef(os.path.join(args.folder, args.level + ".lef"), args.level)
        ports = read_ports(os.path.join(args.folder, args.level + ".v"), args.level)
        _, partition = read_lef(os.path.join(args.part_folder, "idg_part.lef"), "idg_part")
        liberty = {corner: read_liberty(os.path.join(args.folder, "%s_%s.lib" % (args.level, corner)), args.level)
                   for corner in CORNERS}
    except (OSError, ViewError) as error:
        print("pin check: FAIL: %s" % error)
        return 1

    signals = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}

    # Same pins in every view
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    rule("LEF pins against the netlist's ports", "%d pins, %d ports, %d missing, %d extra"
         % (len(signals), len(ports), len(missing), len(extra)) + (": %s" % " ".join((missing + extra)[:5]) if missing or extra else ""),
         not missing and not extra)
    turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    rule("LEF directions against the netlist", "%d differ" % len(turned) + (": %s" % " ".join(turned[:5]) if turned else ""),
         not turned)
    for corner, (pins, pg_pins) in liberty.items():
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        rule("Liberty %s: pins, directions" % corner, "%d pins, %d missing, %d extra, %d turned"
             % (len(pins), len(missing), len(extra), len(turned)), not missing and not extra and not turned)
        rule("Liberty %s: clock pins" % corner, " ".join(clocks) or "none", clocks == ["clk_core", "clk_noc"])
        rule("Liberty %s: supply pins" % corner, " ".join(sorted(pg_pins)) or "none",
             sorted(pg_pins) == sorted(supplies))

    # Sides and layers of the signal pins
    placed = {}
    for name, pin in signals.items():
        sides = {side(rect, width, height) for _, rect in pin["shapes"]}
        layers = {layer for layer, _ in pin["shapes"]}
        x = sum((rect[0] + rect[2]) / 2 for _, rect in pin["shapes"]) / max(len(pin["shapes"]), 1)
        placed[name] = (sides, layers, x)
    by_side = collections.defaultdict(list)
    for name, (sides, layers, x) in placed.items():
        by_side["/".join(sorted(sides)) or "no shape"].append(name)
    rule("pins on the east and west edges", "%d" % (len(by_side["east"]) + len(by_side["west"])),
         not by_side["east"] and not by_side["west"])
    odd = sorted(name for key, names in by_side.items() if key not in ("north", "south", "east", "west") for name in names)
    rule("pins off the die edge or on two edges", "%d" % len(odd) + (": %s" % " ".join(odd[:5]) if odd else ""), not odd)
    off_layer = sorted(name for name, (_, layers, _) in placed.items() if layers != {SIGNAL_LAYER})
    rule("signal pins on %s alone" % SIGNAL_LAYER, "%d elsewhere" % len(off_layer)
         + (": %s" % " ".join("%s %s" % (name, "/".join(sorted(placed[name][1]))) for name in off_layer[:5]) if off_layer else ""),
         not off_layer)

    # North edge
    north = by_side["north"]
    stray = sorted(name for name in north if not re.match(r"^sg[0-3]_", name))
    rule("north edge: sgN_ pins alone", "%d pins, %d others" % (len(north), len(stray))
         + (": %s" % " ".join(stray[:5]) if stray else ""), len(north) == NORTH_COUNT and not stray)
    for index in range(4):
        names = [name for name in signals if name.startswith("sg%d_" % index)]
        west = PARTITION_X + PARTITION_STEP * index
        outside = [name for name in names if not west <= placed[name][2] <= west + PARTITION_WIDTH]
        xs = [placed[name][2] for name in names]
        rule("sg%d_ above u_part%d (x %.3f to %.3f)" % (index, index, west, west + PARTITION_WIDTH),
             "%d pins at x %.3f to %.3f, %d outside" % (len(names), min(xs), max(xs), len(outside)) if xs else "no pins",
             names and not outside and all(name in north for name in names))
        offsets = []
        for name in names:
            inner = partition.get("sg_" + name[4:])
            if inner and inner["shapes"]:
                rect = inner["shapes"][0][1]
                offsets.append(abs(placed[name][2] - west - (rect[0] + rect[2]) / 2))
        rule("sg%d_ straight above u_part%d's sg_ pins" % (index, index),
             "%d of %d matched, farthest %.3f um off" % (len(offsets), len(names), max(offsets)) if offsets else "none matched",
             offsets and len(offsets) == len(names) and max(offsets) <= EDGE_TOLERANCE)
    gap, common = smallest_gap(placed[name][2] for name in north)
    rule("north pitch as planned, %.3f" % NORTH_PITCH, "smallest %.3f, most often %s" % (gap, common[0][0] if common else "-")
         if gap is not None else "no pins",
         gap is not None and gap >= NORTH_PITCH - EDGE_TOLERANCE and abs(common[0][0] - NORTH_PITCH) <= EDGE_TOLERANCE)

    # Southwest corner
    for name in CORNER_PINS:
        sides, layers, x = placed.get(name, (set(), set(), None))
        rule("%s within %.0f um of the southwest corner" % (name, CORNER_REACH),
             "%s, x = %.3f" % ("/".join(sorted(sides)), x) if x is not None else "no pin",
             sides == {"south"} and x is not None and x <= CORNER_REACH)

    # South edge
    south = [name for name in by_side["south"] if name not in CORNER_PINS]
    groups = collections.defaultdict(list)
    for name in south:
        groups[group(name)].append(placed[name][2])
    rule("south edge pins besides the corner pair", "%d" % len(south), len(south) == SOUTH_COUNT)
    centre = width / 2
    tin, tout = groups.get("tin", []), groups.get("tout", [])
    rule("tin_ west of the centre (x %.3f)" % centre, "%d pins at x %.3f to %.3f" % (len(tin), min(tin), max(tin))
         if tin else "no pins", tin and max(tin) < centre)
    rule("tout_ east of the centre", "%d pins at x %.3f to %.3f" % (len(tout), min(tout), max(tout))
         if tout else "no pins", tout and min(tout) > centre)
    for name in CENTRE_PINS:
        sides, layers, x = placed.get(name, (set(), set(), None))
        rule("%s at the centre, between tin_ and tout_" % name,
             "%s, x = %.3f" % ("/".join(sorted(sides)), x) if x is not None else "no pin",
             sides == {"south"} and tin and tout and max(tin) < x < min(tout))
    scan = groups.get("scan", [])
    if tin and tout and scan:
        west_end = sum(1 for x in scan if x < min(tin))
        east_end = sum(1 for x in scan if x > max(tout))
        between = len(scan) - west_end - east_end
        rule("scan_ split between the two ends", "%d west, %d east, %d between" % (west_end, east_end, between),
             west_end > 0 and east_end > 0 and between == 0)
    else:
        rule("scan_ split between the two ends", "%d scan pins" % len(scan), False)
    gap, common = smallest_gap(placed[name][2] for name in south)
    rule("south pitch as planned, %.3f" % SOUTH_PITCH, "smallest %.3f, most often %s" % (gap, common[0][0] if common else "-")
         if gap is not None else "no pins",
         gap is not None and gap >= SOUTH_PITCH - EDGE_TOLERANCE and abs(common[0][0] - SOUTH_PITCH) <= EDGE_TOLERANCE)
    xs = [placed[name][2] for name in south]
    if xs:
        rule("south span (informative)", "%.1f um of the %.1f um edge" % (max(xs) - min(xs), width), True)

    # Supply
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        rule("%s on %s alone" % (name, SUPPLY_LAYER), "%s, %d shapes on %s" % (pin["use"], len(pin["shapes"]), " ".join(layers))
             if pin else "no pin", pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER])
    others = sorted(set(supplies) - {"VDD", "VSS"})
    rule("no other supply pins", " ".join(others) or "none", not others)

    print("Pin check: %s (%s), die %.3f x %.3f um" % (args.level, args.folder, width, height))
    print("")
    print("%-52s %-60s %s" % ("rule", "found", "verdict"))
    failed = False
    for name, found, passed in rows:
        print("%-52s %-60s %s" % (name, found, "ok" if passed else "MISS"))
        failed = failed or not passed
    print("")
    print("pin check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
