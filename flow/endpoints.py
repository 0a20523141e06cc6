#!/usr/bin/env python3
"""Endpoints of one clock within a margin of its period, from a routed run.

Reads the report that nextpnr writes with --detailed-timing-report and lists
every sequential input of the clock whose latest arrival plus its setup time
(Trellis timing database) comes within MARGIN ns of the period, grouped by the
instance of the endpoint and the net that reaches it. The critical path in the
log names one path per clock; this names every path that fails or nearly
fails, so that a fix can cover them all.
"""
import argparse
import collections
import json
import os
import re
import sys


def database_root():
    for root in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        if root and os.path.isdir(os.path.join(root, "ECP5")):
            return root
    raise OSError("Trellis database not found (set TRELLIS_DB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="report.json of a run with --detailed-timing-report")
    parser.add_argument("clock", help="the clock net name, or a part of it that names one clock, such as dsp72")
    parser.add_argument("--margin", type=float, default=0.5, help="ns below the period to list from")
    parser.add_argument("--speed", type=int, default=7)
    parser.add_argument("--depth", type=int, default=3, help="instance levels to group by")
    parser.add_argument("--top", type=int, default=40, help="groups to print")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        path = os.path.join(database_root(), "ECP5", "timing", "speed_%d" % args.speed, "cells.json")
        with open(path) as handle:
            cells = json.load(handle)
        setup = {}
        for entry in cells["SLOGICB"]:
            if entry["type"] == "SetupHold":
                pin = re.sub(r"\d+$", "", entry["pin"])
                setup[pin] = max(setup.get(pin, 0.0), max(entry["setup"]) / 1000.0)
        clocks = ([name for name in report["fmax"] if name == args.clock] or
                  [name for name in report["fmax"] if args.clock in name])
        if len(clocks) != 1:
            raise KeyError("clock %r matches %s in the report" % (args.clock, clocks or "nothing"))
        clock = clocks[0]
        period = 1000.0 / report["fmax"][clock]["constraint"]
        timings = report["detailed_net_timings"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL cannot read the report or the timing database: %s" % error)
        sys.exit(1)

    groups = collections.Counter()
    worst = {}
    failing = 0
    try:
        for net in timings:
            for sink in net["endpoints"]:
                if not sink["event"].endswith(" " + clock):
                    continue
                arrival = float(sink["delay"][1]) + setup.get(sink["port"], 0.0)
                if arrival < period - args.margin:
                    continue
                if arrival > period:
                    failing += 1
                inst = re.sub(r"_(TRELLIS|LUT4|CCU2|DP16KD|MULT18X18D).*$", "", sink["cell"])
                key = (".".join(inst.split(".")[:args.depth]), net["net"])
                groups[key] += 1
                worst[key] = max(worst.get(key, 0.0), arrival)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print("FAIL unparsed entry in the detailed timing report: %s" % error)
        sys.exit(1)

    print("clock %s, period %.2f ns, %d endpoints over the period, %d groups within %.2f ns"
          % (clock, period, failing, len(groups), args.margin))
    print("%6s %8s  %-44s %s" % ("count", "worst", "endpoint instance", "last net"))
    for key in sorted(groups, key=lambda k: -worst[k])[:args.top]:
        print("%6d %8.2f  %-44s %s" % (groups[key], worst[key], key[0], key[1][:100]))


if __name__ == "__main__":
    main()
