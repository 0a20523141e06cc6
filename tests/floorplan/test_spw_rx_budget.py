#!/usr/bin/env python3
import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "spw_rx_budget.py")


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT] + list(arguments), cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def synthesize(folder, receiver):
    sources = " ".join(os.path.join(ROOT, path) for path in (
        receiver, "rtl/cdc/cdc_sync.v", "rtl/cdc/reset_sync.v", "tests/cases/spw_rx_pair.v"))
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top spw_rx_pair -json %s"
                    % (sources, os.path.join(folder, "pair.json"))], check=True)


def place(folder, netlist, constraints, extra=()):
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--seed", "1",
                             "--json", netlist, "--lpf", constraints,
                             "--write", os.path.join(folder, "rfi_top.json"),
                             "--report", os.path.join(folder, "report.json"), "--detailed-timing-report",
                             "--log", os.path.join(folder, "pnr.log")] + list(extra),
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def build(folder, receiver, extra=()):
    # Both receivers alone on their pins, placed and routed in a few seconds.
    synthesize(folder, receiver)
    code, out = place(folder, os.path.join(folder, "pair.json"), os.path.join(ROOT, "tests/cases/spw_rx_pair.lpf"),
                      extra)
    if code != 0:
        raise RuntimeError("nextpnr-ecp5 failed on the receiver pair:\n" + out[-2000:])
    return out


def main():
    passed = failed = 0

    def expect(label, outcome, want_fail, text):
        nonlocal passed, failed
        code, out = outcome
        good = (code != 0) == want_fail and text in out
        print("%s %s (exit %d)" % ("PASS" if good else "FAIL", label, code))
        if not good:
            print(out[-3000:])
        passed += good
        failed += not good

    with tempfile.TemporaryDirectory() as folder:
        good_run = os.path.join(folder, "good")
        os.mkdir(good_run)
        build(good_run, "rtl/spw/spw_receiver.v")
        figures = os.path.join(folder, "figures.json")
        expect("receivers on their pins", run(good_run, "--save", figures), False, "spw_rx_budget: PASS")
        with open(figures) as handle:
            saved = json.load(handle)

        # A data path longer than the clock path fails the setup of the
        # edge that the data transition makes.
        late = copy.deepcopy(saved)
        for sink in late["links"]["redundant"]["sinks"]:
            if sink["edge"] == "rise":
                sink["slow"][1] += 9000
        path = os.path.join(folder, "late.json")
        with open(path, "w") as handle:
            json.dump(late, handle)
        expect("data path longer than the clock path", run(good_run, "--figures", path), True,
               "negative: redundant rise slow setup D")

        early = copy.deepcopy(saved)
        for sink in early["links"]["nominal"]["sinks"]:
            sink["network"]["route"] = [sink["network"]["route"][0] + 9000, sink["network"]["route"][1] + 9000]
        path = os.path.join(folder, "early.json")
        with open(path, "w") as handle:
            json.dump(early, handle)
        expect("clock network longer than a bit", run(good_run, "--figures", path), True,
               "negative: nominal rise slow hold")

        partial = copy.deepcopy(saved)
        del partial["links"]["redundant"]
        path = os.path.join(folder, "partial.json")
        with open(path, "w") as handle:
            json.dump(partial, handle)
        expect("figures without a link", run(good_run, "--figures", path), True, "incomplete figures")

        falling = copy.deepcopy(saved)
        falling["links"]["nominal"]["sinks"] = [sink for sink in falling["links"]["nominal"]["sinks"]
                                                if sink["edge"] == "rise"]
        path = os.path.join(folder, "falling.json")
        with open(path, "w") as handle:
            json.dump(falling, handle)
        expect("no flip-flop on the falling edge", run(good_run, "--figures", path), True, "incomplete figures")

        # The routed netlist with one net's routing taken out.
        unrouted = os.path.join(folder, "unrouted")
        os.mkdir(unrouted)
        with open(os.path.join(good_run, "rfi_top.json")) as handle:
            design = json.load(handle)
        top = next(iter(design["modules"].values()))
        top["netnames"]["spw_red_din$TRELLIS_IO_IN"]["attributes"]["ROUTING"] = " "
        with open(os.path.join(unrouted, "rfi_top.json"), "w") as handle:
            json.dump(design, handle)
        with open(os.path.join(good_run, "report.json")) as handle:
            report = json.load(handle)
        with open(os.path.join(unrouted, "report.json"), "w") as handle:
            json.dump(report, handle)
        expect("data net without routing", run(unrouted), True, "has no routing")

        bare = os.path.join(folder, "bare")
        os.mkdir(bare)
        os.link(os.path.join(good_run, "rfi_top.json"), os.path.join(bare, "rfi_top.json"))
        expect("run without a report", run(bare), True, "no %s" % os.path.join(bare, "report.json"))

        # The receiver before the sampling flops: D passed through LUTs into
        # the rising-edge logic, and the race against its own clock edge is
        # lost.
        old_run = os.path.join(folder, "old")
        os.mkdir(old_run)
        old_receiver = os.path.join(ROOT, "tests", "cases", "spw_receiver_lut_path.v")
        build(old_run, old_receiver)
        expect("receiver decoding D through LUTs", run(old_run), True, "rise slow setup D")

        # Receive clock constraints against the shortest phase of 8.4 ns.
        with open(os.path.join(good_run, "report.json")) as handle:
            report = json.load(handle)
        for label, change, text in (
                ("receive clock constrained at 50 MHz", {"constraint": 50.0},
                 "phase: nominal link: half period 10.000 ns"),
                ("half-period path longer than the shortest phase", {"achieved": 55.0},
                 "phase: nominal link: 55.00 MHz achieved"),
                ("report without the nominal receive clock", None, "phase: nominal link: clock")):
            changed = copy.deepcopy(report)
            for name in changed["fmax"]:
                if "nominal.rx_clk" in name:
                    if change is None:
                        del changed["fmax"][name]
                        break
                    changed["fmax"][name].update(change)
            path = os.path.join(folder, "phase.json")
            with open(path, "w") as handle:
                json.dump(changed, handle)
            expect(label, run(good_run, "--figures", figures, "--report", path), True, text)

        # nextpnr times a path from one edge of a clock to the other against
        # half the constrained period. At 200 MHz the pair's only paths within
        # a receive clock run from the falling to the rising edge and are
        # shorter than the 5 ns period, and the run still fails.
        half_run = os.path.join(folder, "half")
        os.mkdir(half_run)
        with open(os.path.join(ROOT, "tests/cases/spw_rx_pair.lpf")) as handle:
            constraints = handle.read().replace(" 59.6 MHZ;", " 200 MHZ;")
        with open(os.path.join(half_run, "pair.lpf"), "w") as handle:
            handle.write(constraints)
        code, out = place(half_run, os.path.join(good_run, "pair.json"), os.path.join(half_run, "pair.lpf"))
        findings = []
        try:
            with open(os.path.join(half_run, "report.json")) as handle:
                half = json.load(handle)
            for name, entry in half["fmax"].items():
                paths = [path for path in half["critical_paths"]
                         if path["from"].endswith(" " + name) and path["to"].endswith(" " + name)]
                delays = [sum(step["delay"] for step in path["path"]) for path in paths]
                edges = set((path["from"].split()[0], path["to"].split()[0]) for path in paths)
                findings.append("%s %s %.2f MHz %s" % (
                    name, sorted(edges), entry["achieved"],
                    "half period" if paths and all(2.5 < delay < 5.0 for delay in delays)
                    and abs(entry["achieved"] - 500.0 / max(delays)) < 0.5 else "not shown"))
        except (OSError, KeyError, ValueError) as error:
            findings.append("no report (%s)" % error)
        shown = code != 0 and len(findings) == 2 and all(line.endswith("half period") for line in findings)
        expect("half-period paths against half the period", (0 if shown else 1, "\n".join(findings) + out[-1500:]),
               False, "negedge")

        # The receive clock path bound beside the pins by flow/rx_floorplan.py,
        # as both images do.
        bound_run = os.path.join(folder, "bound")
        os.mkdir(bound_run)
        moves = build(bound_run, "rtl/spw/spw_receiver.v", ["--pre-place", "flow/rx_floorplan.py"])
        outcome = run(bound_run)
        expect("receive clock path bound by flow/rx_floorplan.py", outcome, False, "spw_rx_budget: PASS")
        expect("floorplan moves both DCCs", (0 if moves.count("DCC moved from") == 2 else 1, moves), False,
               "links.redundant.rx_clk DCC moved")

        # A receive clock net that the floorplan cannot find stops the run
        # instead of leaving that link to the placer.
        renamed = os.path.join(folder, "renamed")
        os.mkdir(renamed)
        with open(os.path.join(bound_run, "pair.json")) as handle:
            design = json.load(handle)
        top = design["modules"]["spw_rx_pair"]["netnames"]
        top["spare_clk"] = top.pop("links.redundant.rx_clk")
        with open(os.path.join(renamed, "pair.json"), "w") as handle:
            json.dump(design, handle)
        with open(os.path.join(ROOT, "tests/cases/spw_rx_pair.lpf")) as handle:
            lines = [line for line in handle if "links.redundant.rx_clk" not in line]
        with open(os.path.join(renamed, "pair.lpf"), "w") as handle:
            handle.writelines(lines)
        outcome = place(renamed, os.path.join(renamed, "pair.json"), os.path.join(renamed, "pair.lpf"),
                        ["--pre-place", "flow/rx_floorplan.py"])
        expect("floorplan without a receive clock net", outcome, True, "floorplan: no net links.redundant.rx_clk")

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
