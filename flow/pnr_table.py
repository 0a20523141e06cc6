#!/usr/bin/env python3
import argparse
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
    ("rx nom", "$glbnet$links.nominal.rx_clk", 50),
    ("rx red", "$glbnet$links.redundant.rx_clk", 50),
    ("ctrl25", "$glbnet$osc25$TRELLIS_IO_IN", 25),
]

PLACE_START = re.compile(r"Running (Static placer|main analytical placer)|Creating initial analytic placement")
ROUTE_START = re.compile(r"Routing globals|Running router2|Setting up routing queue")
ROUTE_END = re.compile(r"Routing complete")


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
    with open(os.path.join(folder, "pnr.log")) as handle:
        log = handle.read()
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
            row["errors"].append("%s %.1f MHz < %d" % (label, entry["achieved"], target))
    return row


def main():
    parser = argparse.ArgumentParser(description="Table of place-and-route runs")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--release", action="store_true",
                        help="pass when the first run (the committed seed) and at least one other pass")
    args = parser.parse_args()
    rows = [run_row(folder) for folder in args.folders]
    header = ["run", "seed", "place min", "route min"] + ["%s (%d)" % (c[0], c[2]) for c in CLOCKS] + ["hold viol."]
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
    if args.release:
        if not good[0]:
            print("FAIL release: the committed seed (%s) does not pass" % rows[0]["run"])
            return 1
        if len(rows) > 1 and not any(good[1:]):
            print("FAIL release: no seed but the committed one passes")
            return 1
        print("PASS release: the committed seed and %d of %d others pass" % (sum(good[1:]), len(rows) - 1))
        return 0
    return 0 if all(good) else 1


if __name__ == "__main__":
    sys.exit(main())
