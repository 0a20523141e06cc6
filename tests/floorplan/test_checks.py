#!/usr/bin/env python3
import contextlib
import copy
import importlib.util
import io
import json
import os
import sys
import tempfile

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, "flow", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(module, argv):
    out = io.StringIO()
    old = sys.argv
    sys.argv = [module.__name__] + argv
    code = 0
    try:
        with contextlib.redirect_stdout(out):
            module.main()
    except SystemExit as stop:
        code = stop.code or 0
    finally:
        sys.argv = old
    return code, out.getvalue()


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(content, handle)
    return path


# TMR DESIGNS
REGIONS = {"a": (10, 10, 13, 13), "b": (16, 10, 19, 13), "c": (13, 16, 16, 19)}


def tmr_design(bits=2, copies="abc", regions=True, moves=None):
    cells = {}
    for letter in copies:
        x0, y0, x1, y1 = REGIONS[letter]
        for bit in range(bits):
            for kind, leaf in (("TRELLIS_FF", "q_TRELLIS_FF_Q_%d" % bit), ("TRELLIS_COMB", "voted_LUT4_Z_%d" % bit)):
                attributes = {"NEXTPNR_BEL": "X%d/Y%d/SLICEA.FF0" % (x0, y0 + bit)}
                if regions:
                    attributes["TMR_REGION"] = "tmr_unit_%s %d %d %d %d" % (letter, x0, y0, x1, y1)
                cells["unit.u_group.tmr_%s.%s" % (letter, leaf)] = {
                    "type": kind, "attributes": attributes, "connections": {}, "port_directions": {}}
    for name, bel in (moves or {}).items():
        cells[name]["attributes"]["NEXTPNR_BEL"] = bel
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def tmr_report(delay):
    endpoints = [{"cell": "unit.u_group.tmr_%s.q_TRELLIS_FF_Q_%d" % (letter, bit), "port": "DI",
                  "event": "posedge clk", "delay": [0.5, delay]} for letter in "abc" for bit in range(2)]
    return {"fmax": {"clk": {"achieved": 150.0, "constraint": 100.0}},
            "detailed_net_timings": [{"net": "n", "driver": "d", "port": "F", "event": "posedge clk",
                                      "endpoints": endpoints}]}


# CROSSING DESIGNS
# Two clocks (fast at 100 MHz, slow at 50 MHz), a FIFO with its pointer
# synchronizer and distributed RAM, a handshake, a level, a reset bridge and
# the lock output of a PLL.
class Design:
    def __init__(self):
        self.cells = {}
        self.netnames = {"fast": {"bits": [1]}, "slow": {"bits": [2]}}
        self.bit = 10
        self.timings = []

    def net(self, name):
        if name not in self.netnames:
            self.bit += 1
            self.netnames[name] = {"bits": [self.bit]}
        return self.netnames[name]["bits"]

    def flop(self, name, clock, q, d=None, src="rtl/x.v:1", port="DI", reset=None):
        connections = {"Q": self.net(q), "CLK": self.net(clock)}
        directions = {"Q": "output", "CLK": "input"}
        parameters = {}
        if d:
            connections[port] = self.net(d)
            directions[port] = "input"
        if reset:
            connections["LSR"] = self.net(reset)
            directions["LSR"] = "input"
            parameters["SRMODE"] = "ASYNC"
        self.cells[name] = {"type": "TRELLIS_FF", "attributes": {"src": src}, "parameters": parameters,
                            "connections": connections, "port_directions": directions}

    def cell(self, name, kind, parameters, ports):
        self.cells[name] = {"type": kind, "attributes": {}, "parameters": parameters,
                            "connections": {port: self.net(net) for port, (direction, net) in ports.items()},
                            "port_directions": {port: direction for port, (direction, net) in ports.items()}}

    def arrive(self, cell, port, clock, low, high):
        self.timings.append({"net": "n%d" % len(self.timings), "driver": "d", "port": "Q",
                             "event": "posedge " + clock,
                             "endpoints": [{"cell": cell, "port": port, "event": "posedge " + clock,
                                            "delay": [low, high]}]})

    def json(self):
        return {"modules": {"top": {"attributes": {"top": "1"}, "cells": self.cells, "netnames": self.netnames}}}

    def report(self):
        return {"fmax": {"fast": {"achieved": 200.0, "constraint": 100.0},
                         "slow": {"achieved": 90.0, "constraint": 50.0}},
                "detailed_net_timings": self.timings}


SYNC = "rtl/cdc/cdc_sync.v:14"


def crossing_design(gray=(1.0, 1.2), data=2.0, level=1.5, read=3.0, lock_settle=1.0, glitch=False,
                    stray=False, hold=0.6, odd=False):
    design = Design()
    for index in range(2):
        design.flop("pipe.fifo.wr_gray_FF_%d" % index, "fast", "pipe.fifo.wr_gray[%d]" % index)
        design.flop("pipe.fifo.wr_ptr_to_rd.meta_FF_%d" % index, "slow", "pipe.fifo.wr_ptr_to_rd.meta[%d]" % index,
                    "pipe.fifo.wr_gray[%d]" % index, SYNC, "M")
        design.flop("pipe.fifo.wr_ptr_to_rd.stable_FF_%d" % index, "slow", "pipe.fifo.rd_wr_gray[%d]" % index,
                    "pipe.fifo.wr_ptr_to_rd.meta[%d]" % index, SYNC, "M")
        design.arrive("pipe.fifo.wr_ptr_to_rd.meta_FF_%d" % index, "M", "slow", 0.8, gray[index])
        design.arrive("pipe.fifo.wr_ptr_to_rd.stable_FF_%d" % index, "M", "slow", 0.6, 0.7)
    design.flop("pipe.fifo.rd_bin_FF", "slow", "pipe.fifo.rd_bin[0]", "pipe.fifo.rd_wr_gray[0]")
    design.arrive("pipe.fifo.rd_bin_FF", "DI", "slow", hold, hold + 0.3)
    design.flop("pipe.fifo.wr_data_FF", "fast", "pipe.fifo.wr_data[0]")
    design.cell("pipe.fifo.mem.0.0$DPRAM_COMB0", "TRELLIS_COMB", {"MODE": "DPRAM"},
                {"WCK": ("input", "fast"), "WD": ("input", "pipe.fifo.wr_data[0]"),
                 "A": ("input", "pipe.fifo.rd_bin[0]"), "F": ("output", "pipe.fifo.mem_DO[0]")})
    design.arrive("pipe.fifo.mem.0.0$DPRAM_COMB0", "WD", "fast", 0.9, 1.1)
    design.flop("pipe.fifo.rd_word_FF", "slow", "pipe.fifo.rd_word[0]", "pipe.fifo.mem_DO[0]")
    design.arrive("pipe.fifo.rd_word_FF", "DI", "slow", read, read + 0.5)

    design.flop("pipe.shake.hold_FF", "fast", "pipe.shake.hold_data[0]", src="rtl/cdc/cdc_handshake.v:40")
    design.flop("pipe.shake.dst_data_FF", "slow", "pipe.out[0]", "pipe.shake.hold_data[0]",
                "rtl/cdc/cdc_handshake.v:60")
    design.arrive("pipe.shake.dst_data_FF", "DI", "slow", 0.5, data)

    design.flop("pipe.source_FF", "slow", "pipe.source")
    source = "pipe.source"
    if glitch:
        design.flop("pipe.other_FF", "slow", "pipe.other")
        design.cell("pipe.vote_LUT4", "TRELLIS_COMB", {}, {"A": ("input", "pipe.source"), "B": ("input", "pipe.other"),
                                                          "F": ("output", "pipe.voted")})
        source = "pipe.voted"
    design.flop("pipe.level.meta_FF", "fast", "pipe.level.meta", source, SYNC)
    design.flop("pipe.level.stable_FF", "fast", "pipe.level_out", "pipe.level.meta", SYNC)
    design.arrive("pipe.level.meta_FF", "DI", "fast", 0.5, level)
    design.arrive("pipe.level.stable_FF", "DI", "fast", 0.5, 0.7)

    design.cell("pipe.pll", "EHXPLLL", {}, {"LOCK": ("output", "pipe.lock_raw")})
    design.flop("pipe.lock.meta_FF", "slow", "pipe.lock.meta", "pipe.lock_raw", SYNC)
    design.flop("pipe.lock.stable_FF", "slow", "pipe.locked", "pipe.lock.meta", SYNC)
    design.arrive("pipe.lock.stable_FF", "DI", "slow", 0.5, 20.0 - lock_settle)

    design.flop("pipe.reset_FF", "fast", "pipe.fast_reset")
    design.flop("pipe.bridge.chain_FF", "slow", "pipe.bridge.chain[0]", reset="pipe.fast_reset",
                src="rtl/cdc/reset_sync.v:9")
    design.arrive("pipe.bridge.chain_FF", "LSR", "slow", 1.0, 3.0)
    if stray:
        design.flop("pipe.stray_FF", "fast", "pipe.stray", "pipe.source")
        design.arrive("pipe.stray_FF", "DI", "fast", 0.5, 1.0)
    if odd:
        design.cell("pipe.odd", "ALU54B", {}, {"R0": ("output", "pipe.odd_out")})
        design.flop("pipe.odd_FF", "fast", "pipe.odd_q", "pipe.odd_out")
    return design


LISTED = [("pointer words", "pipe.fifo", "fifo", None), ("settings", "pipe.shake", "handshake", None),
          ("a level", "pipe.level", "sync", 8.0), ("lock", "pipe.lock", "async", None),
          ("reset", "pipe.bridge", "reset", None)]


def main():
    tmr = load("check_tmr_netlist")
    crossings = load("check_crossings")
    crossings.LISTED = LISTED
    crossings.OVERRIDES = []
    passed = failed = 0

    def expect(label, module, argv, want_fail, text=None):
        nonlocal passed, failed
        code, out = run(module, argv)
        good = (code != 0) == want_fail and (text is None or text in out)
        print("%s %s (exit %d)" % ("PASS" if good else "FAIL", label, code))
        if not good:
            print(out)
        passed += good
        failed += not good

    with tempfile.TemporaryDirectory() as folder:
        good = write(folder, "good.json", tmr_design())
        expect("three copies in separated regions", tmr, [good], False)
        expect("loop within the period", tmr, [good, "--report", write(folder, "r1.json", tmr_report(9.0))], False)
        expect("loop over the period", tmr, [good, "--report", write(folder, "r2.json", tmr_report(10.5))],
               True, "worst path into a copy")
        expect("no region (placed without the pre-place script)", tmr,
               [write(folder, "t1.json", tmr_design(regions=False))], True, "without a region")
        expect("copy C missing", tmr, [write(folder, "t2.json", tmr_design(copies="ab"))], True, "only copies")
        lost = tmr_design()
        del lost["modules"]["top"]["cells"]["unit.u_group.tmr_b.q_TRELLIS_FF_Q_1"]
        expect("copy B lacks a bit", tmr, [write(folder, "t3.json", lost)], True, "lacks bit")
        expect("cell outside its region", tmr, [write(folder, "t4.json", tmr_design(
            moves={"unit.u_group.tmr_a.voted_LUT4_Z_0": "X30/Y30/SLICEA.K0"}))], True, "outside its region")
        overlap = tmr_design()
        for cell in overlap["modules"]["top"]["cells"].values():
            cell["attributes"]["TMR_REGION"] = cell["attributes"]["TMR_REGION"].replace(
                "16 10 19 13", "12 10 15 13")
        expect("regions overlap", tmr, [write(folder, "t5.json", overlap)], True, "overlap")
        expect("no group at all", tmr, [write(folder, "t6.json", {"modules": {"top": {"cells": {}, "netnames": {}}}})],
               True, "no triplicated copy")
        odd = tmr_design()
        odd["modules"]["top"]["cells"]["unit.u_group.tmr_x.q"] = copy.deepcopy(
            odd["modules"]["top"]["cells"]["unit.u_group.tmr_a.q_TRELLIS_FF_Q_0"])
        expect("unparsed name", tmr, [write(folder, "t7.json", odd)], True, "not parsed")
        # A cell in a generate block of every copy (the hold LUT of a held
        # copy) belongs to its copy, and one in copy A only is a missing bit.
        nested = tmr_design()
        for letter in "abc":
            nested["modules"]["top"]["cells"]["unit.u_group.tmr_%s.held.bits[0].hold" % letter] = copy.deepcopy(
                nested["modules"]["top"]["cells"]["unit.u_group.tmr_%s.q_TRELLIS_FF_Q_0" % letter])
        expect("cell in a generate block of each copy", tmr, [write(folder, "t7b.json", nested)], False, "")
        nested_a = tmr_design()
        nested_a["modules"]["top"]["cells"]["unit.u_group.tmr_a.held.bits[0].hold"] = copy.deepcopy(
            nested_a["modules"]["top"]["cells"]["unit.u_group.tmr_a.q_TRELLIS_FF_Q_0"])
        expect("generate-block cell in copy A only", tmr, [write(folder, "t7c.json", nested_a)], True, "lacks bit")
        expect("missing file", tmr, [os.path.join(folder, "none.json")], True, "cannot read")

        def crossing(label, want_fail, text=None, extra=None, **change):
            design = crossing_design(**change)
            argv = [write(folder, "c.json", design.json()), write(folder, "r.json", design.report())]
            expect(label, crossings, argv + (extra or []), want_fail, text)

        crossing("crossings within bounds", False)
        crossing("Gray bit over the smaller period", True, "over the bound", gray=(1.0, 10.5))
        crossing("handshake data over the destination period", True, "over the bound", data=20.5)
        crossing("level over the figure of its note", True, "over the bound", level=8.5)
        crossing("level fed by logic of two flops", True, "can glitch", glitch=True)
        crossing("unlisted crossing", True, "no synchronizer", stray=True)
        crossing("FIFO storage over the pointer latency", True, "storage path", read=20.0)
        crossing("lock synchronizer second flop late", True, "late in its period", lock_settle=-0.5)
        crossing("cell type without a timing role", True, "no timing role", odd=True)
        design = crossing_design()
        design.arrive("pipe.ghost_FF", "DI", "fast", 0.5, 1.0)
        expect("report of another netlist", crossings,
               [write(folder, "c.json", design.json()), write(folder, "r.json", design.report())], True,
               "not in the netlist")
        crossing("hold within the clock", False, extra=["--hold"])
        crossing("hold violated", True, "FAIL hold", extra=["--hold"], hold=0.1)
        crossings.LISTED = LISTED + [("a missing crossing", "pipe.gone", "sync", None)]
        crossing("listed crossing not in the netlist", True, "not found")
        crossings.LISTED = LISTED
        design = crossing_design()
        plain = design.report()
        del plain["detailed_net_timings"]
        expect("report without detailed timing", crossings,
               [write(folder, "c.json", design.json()), write(folder, "r.json", plain)], True, "cannot read")

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
