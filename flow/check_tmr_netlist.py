#!/usr/bin/env python3
import argparse
import json
import re
import sys

# A copy's cells may sit in generate blocks of the copy (the hold LUTs of a
# held copy), so everything after tmr_X is the cell's name inside the copy.
COPY = re.compile(r"^(?P<group>.+?)\.tmr_(?P<copy>[abc])\.(?P<leaf>.+)$")
BARE = re.compile(r"^(?P<group>.+)\.(?P<copy>[abc])\.(?P<leaf>[^.]+)$")
BARE_GROUPS = ("capture.settings",)   # capture_settings names its copies a, b, c
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
MIN_GAP = 1   # free tiles required between the regions of one group


def parse(name):
    match = COPY.match(name)
    if match:
        return match
    match = BARE.match(name)
    if match and match.group("group") in BARE_GROUPS:
        return match
    return None


def copy_of(name):
    match = parse(name)
    return (match.group("group"), match.group("copy")) if match else None


def match_leaf(name):
    return parse(name).group("leaf")


def gap(one, other):
    # free tiles between two boxes (x0, y0, x1, y1), negative when they overlap
    return max(other[0] - one[2], one[0] - other[2], other[1] - one[3], one[1] - other[3]) - 1


def bounding(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--report", help="report of the same run, written with --detailed-timing-report")
    parser.add_argument("--expect", action="append", default=[],
                        help="PREFIX=FILE, groups that must be present (one 'name bits' a line)")
    args = parser.parse_args()

    passed = failed = 0

    def fail(text):
        nonlocal failed
        print("FAIL " + text)
        failed += 1

    try:
        design = json.load(open(args.routed))
        modules = design["modules"]
        top = modules[next(iter(modules))] if len(modules) == 1 else None
        if top is None:
            raise ValueError("%d modules, a flat routed netlist has one" % len(modules))
        cells = top["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("FAIL cannot read %s: %s" % (args.routed, error))
        print("0 passed, 1 failed")
        sys.exit(1)

    # ARRIVALS
    # Latest arrival at each flip-flop input from its own clock, in ns. The
    # setup time of a data input is zero in the ECP5 timing model.
    # A copy loaded from another domain (the read word of a voted FIFO) has
    # its input reported from the launching clock of the far side, which
    # nextpnr names for the whole net. That input is timed, and the crossing
    # check bounds it, so it counts as timed but not as a path of the loop.
    foreign = set()
    arrival = {}
    periods = {}
    if args.report:
        try:
            report = json.load(open(args.report))
            periods = {name: 1000.0 / value["constraint"] for name, value in report["fmax"].items()}
            for entry in report["detailed_net_timings"]:
                launch = entry["event"].split(" ", 1)[-1]
                for sink in entry["endpoints"]:
                    capture = sink["event"].split(" ", 1)[-1]
                    if sink["port"] in ("DI", "M") and launch == capture:
                        old = arrival.get(sink["cell"], (0.0, capture))
                        if sink["delay"][1] >= old[0]:
                            arrival[sink["cell"]] = (sink["delay"][1], capture)
                    elif sink["port"] in ("DI", "M"):
                        foreign.add(sink["cell"])
        except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
            print("FAIL cannot read the detailed report %s: %s" % (args.report, error))
            print("0 passed, 1 failed")
            sys.exit(1)

    # COPY CELLS
    groups = {}
    for name, cell in cells.items():
        found = copy_of(name)
        if found is None:
            if re.search(r"\.tmr_[^.]*\.", name):
                fail("%s: name not parsed as group.tmr_X.cell" % name)
            continue
        group, copy = found
        entry = groups.setdefault(group, {c: {"bits": set(), "cells": 0, "points": [], "loop": [], "crossing": 0,
                                              "regions": set(), "outside": 0, "unplaced": 0}
                                          for c in "abc"})[copy]
        entry["cells"] += 1

        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if not match:
            entry["unplaced"] += 1
            continue
        point = (int(match.group(1)), int(match.group(2)))
        entry["points"].append(point)

        label = cell.get("attributes", {}).get("TMR_REGION")
        parts = label.split() if label else []
        if label and (len(parts) != 5 or not all(re.match(r"^\d+$", v) for v in parts[1:])):
            fail("%s: region %r not parsed" % (name, label))
            entry["regions"].add(None)
        elif label:
            region = (parts[0],) + tuple(int(v) for v in parts[1:5])
            entry["regions"].add(region)
            if not (region[1] <= point[0] <= region[3] and region[2] <= point[1] <= region[4]):
                entry["outside"] += 1
        else:
            entry["regions"].add(None)

        # The copies are instances of one module, so a flip-flop keeps its
        # leaf name in all three, and that name identifies the bit.
        if cell["type"] == "TRELLIS_FF":
            entry["bits"].add(match_leaf(name))
            if name in arrival:
                entry["loop"].append(arrival[name])
            elif name in foreign:
                entry["crossing"] += 1

    if not groups:
        fail("no triplicated copy found in %s" % args.routed)

    # GROUPS
    print("%-36s %5s  %-16s %-16s %-16s %4s %7s %7s" % ("group", "bits", "copy A", "copy B", "copy C",
                                                     "gap", "loop", "period"))
    for group, copies in sorted(groups.items()):
        problems = []
        bits = [copies[c]["bits"] for c in "abc"]
        present = [c.upper() for c in "abc" if copies[c]["cells"]]
        if len(present) < 3:
            problems.append("only copies %s" % ", ".join(present))
        every = bits[0] | bits[1] | bits[2]
        for copy, have in zip("ABC", bits):
            lost = sorted(every - have)
            if lost:
                problems.append("copy %s lacks bit %s" % (copy, ", ".join(map(str, lost[:8]))))
        if not every:
            problems.append("no flip-flop")

        boxes = []
        regions = []
        for copy in "abc":
            entry = copies[copy]
            if entry["unplaced"]:
                problems.append("%d cells of copy %s unplaced" % (entry["unplaced"], copy.upper()))
            if None in entry["regions"]:
                problems.append("copy %s has cells without a region" % copy.upper())
            elif len(entry["regions"]) > 1:
                problems.append("copy %s spread over %d regions" % (copy.upper(), len(entry["regions"])))
            if entry["outside"]:
                problems.append("%d cells of copy %s outside its region" % (entry["outside"], copy.upper()))
            boxes.append(bounding(entry["points"]) if entry["points"] else None)
            regions.append(next(iter(entry["regions"])) if len(entry["regions"]) == 1 else None)

        named = [r for r in regions if r is not None]
        if len(named) == 3:
            if len({r[0] for r in named}) < 3:
                problems.append("copies share a region")
            for i in range(3):
                for j in range(i + 1, 3):
                    separation = gap(named[i][1:], named[j][1:])
                    if separation < MIN_GAP:
                        problems.append("regions %s and %s %s" % (
                            named[i][0], named[j][0],
                            "overlap" if separation < 0 else "are %d tiles apart" % separation))

        separations = [gap(boxes[i], boxes[j]) for i in range(3) for j in range(i + 1, 3)
                       if boxes[i] and boxes[j]]
        least = min(separations) if len(separations) == 3 else None
        if least is not None and least < MIN_GAP:
            problems.append("copies placed %s" % ("overlapping" if least < 0 else "adjacent"))

        loops = copies["a"]["loop"] + copies["b"]["loop"] + copies["c"]["loop"]
        crossing = copies["a"]["crossing"] + copies["b"]["crossing"] + copies["c"]["crossing"]
        loop = max(loops) if loops else None
        period = periods.get(loop[1]) if loop else None
        if args.report:
            if len(loops) + crossing < 3 * len(every):
                problems.append("%d of %d copy flip-flops have no timed input"
                                % (3 * len(every) - len(loops) - crossing, 3 * len(every)))
            elif loop is None:
                pass
            elif period is None:
                problems.append("no period for clock %s" % loop[1])
            elif loop[0] > period:
                problems.append("worst path into a copy %.2f ns, period %.2f ns" % (loop[0], period))

        shown = ["X%d-%d Y%d-%d" % (b[0], b[2], b[1], b[3]) if b else "-" for b in boxes]
        print("%-36s %5d  %-16s %-16s %-16s %4s %7s %7s" % (
            group, len(every), shown[0], shown[1], shown[2], "-" if least is None else least,
            "-" if loop is None else "%.2f" % loop[0], "-" if period is None else "%.2f" % period))
        if problems:
            fail("%s: %s" % (group, "; ".join(problems)))
        else:
            passed += 1

    # EXPECTED GROUPS
    for item in args.expect:
        prefix, _, path = item.rpartition("=")
        try:
            lines = [line.split() for line in open(path) if line.strip()]
        except OSError as error:
            fail("cannot read %s: %s" % (path, error))
            continue
        for fields in lines:
            name = prefix + fields[0]
            if name not in groups:
                fail("%s: listed in %s, not found" % (name, path))
            else:
                passed += 1

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
