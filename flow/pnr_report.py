#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Clocks of rfi_top and their targets in MHz, by constrained net or port.
TOP_CLOCKS = {
    "adc_clk": 96,
    "osc25": 25,
    "dsp96_clk": 96,
    "dsp72_clk": 72,
    "tx100_clk": 100,
    "links.nominal.rx_clk": 59.6,
    "links.redundant.rx_clk": 59.6,
}

RESOURCES = [
    ("LUT4 and carry cells", "TRELLIS_COMB"),
    ("flip-flops", "TRELLIS_FF"),
    ("EBR (DP16KD)", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("ALU54B", "ALU54B"),
    ("PLL (EHXPLLL)", "EHXPLLL"),
    ("DCSC", "DCSC"),
    ("global buffers (DCCA)", "DCCA"),
    ("I/O", "TRELLIS_IO"),
    ("I/O logic", "IOLOGIC"),
]


def clock_matches(reported, name):
    return reported == name or reported == "$glbnet$" + name or \
        reported.startswith("$glbnet$%s$" % name) or reported.startswith("%s$" % name)


def main():
    parser = argparse.ArgumentParser(description="Summary and checks of a nextpnr-ecp5 report")
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run, any clocks")
    parser.add_argument("--clock", action="append", default=[], help="NAME=MHZ expected clock")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    errors = []
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.log) as handle:
        log = handle.read()

    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            errors.append("report has no %s section" % section)
    if errors:
        print("\n".join("FAIL " + e for e in errors))
        sys.exit(1)

    # UTILIZATION
    print("Utilization")
    for label, bel in RESOURCES:
        entry = report["utilization"].get(bel)
        if entry is None:
            print("  %-24s not in report" % label)
        else:
            print("  %-24s %6d / %6d  %5.1f%%" % (label, entry["used"], entry["available"],
                                                 100.0 * entry["used"] / max(entry["available"], 1)))

    # CLOCKS
    expected = {}
    if not args.ooc and not args.clock:
        expected = dict(TOP_CLOCKS)
    for item in args.clock:
        name, mhz = item.rsplit("=", 1)
        expected[name] = float(mhz)

    fmax = report["fmax"]
    print("Clocks")
    for reported, entry in sorted(fmax.items()):
        verdict = "PASS" if entry["achieved"] >= entry["constraint"] else "FAIL"
        print("  %-44s %8.2f MHz achieved, %7.2f MHz target  %s" %
              (reported, entry["achieved"], entry["constraint"], verdict))
        if verdict == "FAIL":
            errors.append("clock %s at %.2f MHz, target %.2f" % (reported, entry["achieved"], entry["constraint"]))
    for name, mhz in expected.items():
        found = [r for r in fmax if clock_matches(r, name)]
        if not found:
            errors.append("clock %s (%g MHz) not in the timing report" % (name, mhz))
        elif abs(fmax[found[0]]["constraint"] - mhz) > 0.1:
            errors.append("clock %s constrained to %.2f MHz, expected %g" % (name, fmax[found[0]]["constraint"], mhz))
    if not fmax:
        errors.append("no clock in the timing report")

    # WORST PATHS
    print("Worst paths")
    for path in report["critical_paths"][:args.paths]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(1 for step in steps if step["type"] == "logic")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        print("  %s -> %s: %.2f ns, %d logic levels, %.2f ns routing" % (path["from"], path["to"], total, logic, routing))
        print("    from %s" % start)
        print("    to   %s" % end)

    # LOG CHECKS
    if not re.search(r"Max frequency for clock", log):
        errors.append("log has no timing summary")
    if re.search(r"^ERROR", log, re.MULTILINE):
        errors.append("log reports an error")
    for line in re.findall(r"^Warning: .*unconstrained.*$", log, re.MULTILINE):
        if not args.ooc and not args.clock:
            errors.append(line)
    if "--timing-allow-fail" in log or "timing-allow-fail" in " ".join(sys.argv):
        print("Note: run made with --timing-allow-fail")

    for error in errors:
        print("FAIL " + error)
    print("pnr_report: %d errors" % len(errors))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
