#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# One row per place-and-route run folder (flow/pnr.sh): placer, seed, times,
# Fmax of every clock against its target, and hold.
CLOCKS = [
    ("adc", "$glbnet$adc_clk$TRELLIS_IO_IN", 96),
    ("dsp96", "dsp96_clk", 96),
    ("dsp72", "dsp72_clk", 72),
    ("tx100", "$glbnet$tx100_clk", 100),
    ("rx nom", "$glbnet$links.nominal.rx_clk", 59.6),
    ("rx red", "$glbnet$links.redundant.rx_clk", 59.6),
    ("ctrl25", "$glbnet$osc25$TRELLIS_IO_IN", 25),
]

PLACE_START = re.compile(r"Running (Static placer|main analytical placer)|Creating initial analytic placement")
ROUTE_START = re.compile(r"Routing globals|Running router2|Setting up routing queue")
ROUTE_END = re.compile(r"Routing complete")

# Every check that flow/pnr.sh records in checks.txt, in its order.
CHECKS = ("nextpnr", "picture", "clocks", "report", "crossings", "hold", "hold_log", "tmr_netlist",
          "spw_rx_budget")
CHECK_LINE = re.compile(r"(PASS|FAIL) ([a-z_0-9]+)( .*)?$")
NETLIST_LINE = re.compile(r"netlist ([0-9a-f]{40})$")


def run_row(folder):
    row = {"run": os.path.basename(folder.rstrip("/")), "errors": []}
    stamped = os.path.join(folder, "stamped.log")
    report = os.path.join(folder, "report.json")
    if not os.path.exists(stamped):
        row["errors"].append("no stamped.log")
        return row
    place = route = done = last = None
    command = ""
    with open(stamped) as handle:
        for line in handle:
            stamp, _, text = line.partition(" ")
            try:
                when = float(stamp)
            except ValueError:
                row["errors"].append("unparsed line: %s" % line.strip()[:60])
                continue
            last = when
            if place is None and PLACE_START.search(text):
                place = when
            if route is None and ROUTE_START.search(text):
                route = when
            if ROUTE_END.search(text):
                done = when
    try:
        with open(os.path.join(folder, "pnr.log")) as handle:
            log = handle.read()
    except OSError:
        row["errors"].append("no pnr.log")
        log = ""
    seed = re.search(r"--seed\s+(\d+)", open(os.path.join(folder, "command.txt")).read()) \
        if os.path.exists(os.path.join(folder, "command.txt")) else None
    row["seed"] = seed.group(1) if seed else "?"
    row["place"] = (route - place) / 60.0 if place and route else None
    row["route"] = (done - route) / 60.0 if route and done else None
    if done is None:
        row["errors"].append("routing did not complete")
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    row["hold"] = int(holds[-1]) if holds else 0
    if os.path.exists(report):
        with open(report) as handle:
            fmax = json.load(handle).get("fmax", {})
    else:
        # A run that stopped on a missed clock has its figures in the log only.
        row["errors"].append("no report.json")
        fmax = {}
        for name, achieved in re.findall(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz", log):
            fmax[name] = {"achieved": float(achieved)}
        if not fmax:
            return row
    row["fmax"] = {}
    for label, name, target in CLOCKS:
        entry = fmax.get(name)
        if entry is None:
            row["errors"].append("clock %s not in the report" % name)
            continue
        row["fmax"][label] = entry["achieved"]
        if entry["achieved"] < target:
            row["errors"].append("%s %.1f MHz < %g" % (label, entry["achieved"], target))
    return row


def run_checks(folder):
    """Netlist, exit status and outcome of every check of one run, with the reasons it fails."""
    result = {"netlist": None, "status": None, "passed": [], "errors": []}
    errors = result["errors"]
    try:
        with open(os.path.join(folder, "exit_status")) as handle:
            text = handle.read().strip()
        result["status"] = int(text)
        if result["status"] != 0:
            errors.append("flow/pnr.sh exited with status %d" % result["status"])
    except OSError:
        errors.append("no exit_status")
    except ValueError:
        errors.append("exit_status unparsed: %r" % text[:40])

    seen = {}
    try:
        with open(os.path.join(folder, "checks.txt")) as handle:
            lines = handle.read().splitlines()
    except OSError:
        errors.append("no checks.txt")
        return result
    for number, line in enumerate(lines, 1):
        netlist = NETLIST_LINE.match(line)
        check = CHECK_LINE.match(line)
        if netlist and result["netlist"] is None:
            result["netlist"] = netlist.group(1)
        elif check and check.group(2) in CHECKS and check.group(2) not in seen:
            seen[check.group(2)] = check.group(1)
        else:
            errors.append("checks.txt line %d unparsed or repeated: %r" % (number, line[:60]))
    if result["netlist"] is None:
        errors.append("checks.txt names no netlist")
    for name in CHECKS:
        if name not in seen:
            errors.append("check %s missing" % name)
        elif seen[name] != "PASS":
            errors.append("check %s failed" % name)
        else:
            result["passed"].append(name)
    return result


def main():
    parser = argparse.ArgumentParser(description="Table of place-and-route runs")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--release", action="store_true",
                        help="pass when the first run (the committed seed) and at least one other pass every "
                             "check of flow/pnr.sh on the same netlist")
    parser.add_argument("--netlist", help="with --release, the synthesized netlist that every run must have used")
    args = parser.parse_args()
    rows = [run_row(folder) for folder in args.folders]
    header = ["run", "seed", "place min", "route min"] + ["%s (%g)" % (c[0], c[2]) for c in CLOCKS] + ["hold viol."]
    print(" | ".join(header))
    failed = 0
    for row in rows:
        cells = [row["run"], row.get("seed", "?"),
                 "%.1f" % row["place"] if row.get("place") else "-",
                 "%.1f" % row["route"] if row.get("route") else "-"]
        cells += ["%.1f" % row["fmax"][c[0]] if c[0] in row.get("fmax", {}) else "-" for c in CLOCKS]
        cells.append(str(row.get("hold", "-")))
        print(" | ".join(cells))
        for error in row["errors"]:
            print("  FAIL %s: %s" % (row["run"], error))
        failed += bool(row["errors"])
    good = [not row["errors"] and not row.get("hold") for row in rows]
    print("pnr_table: %d of %d runs meet every clock with no hold violation" % (sum(good), len(rows)))
    if not args.release:
        return 0 if all(good) else 1

    # RELEASE
    # A run counts when it meets every clock and its checks file records a
    # pass for every check of flow/pnr.sh, on the committed seed's netlist.
    expected = None
    if args.netlist:
        try:
            with open(args.netlist, "rb") as handle:
                expected = hashlib.sha1(handle.read()).hexdigest()
        except OSError:
            print("FAIL release: cannot read the netlist %s" % args.netlist)
            return 1
    runs = [run_checks(folder) for folder in args.folders]
    reference = expected or runs[0]["netlist"]
    for row, checks in zip(rows, runs):
        if None not in (checks["netlist"], reference) and checks["netlist"] != reference:
            checks["errors"].append("netlist %s, not %s" % (checks["netlist"][:12], reference[:12]))
        print("checks %s: %d of %d passed, exit status %s" % (
            row["run"], len(checks["passed"]), len(CHECKS), "-" if checks["status"] is None else checks["status"]))
        for error in checks["errors"]:
            print("  FAIL %s: %s" % (row["run"], error))
        row["checks"] = not checks["errors"]
    released = [ok and row["checks"] for ok, row in zip(good, rows)]
    if not released[0]:
        print("FAIL release: the committed seed (%s) does not pass" % rows[0]["run"])
        return 1
    if len(rows) < 2:
        print("FAIL release: no seed but the committed one was given")
        return 1
    if not any(released[1:]):
        print("FAIL release: no seed but the committed one passes")
        return 1
    print("PASS release: the committed seed and %d of %d others pass every clock and check"
          % (sum(released[1:]), len(rows) - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
