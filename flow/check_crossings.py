#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

# LISTED CROSSINGS
# Instance paths in the flat netlist of rfi_top, with the kind of crossing
# and an explicit bound in ns where a unit note states one. Where no figure
# is given, the rule of the clock-domain crossing note applies. A FIFO row
# covers the FIFO's reset bridges, whose inputs include the pointer check
# flags (wr_fault, rd_fault) of both sides.
LINKS = ("nominal", "redundant")
PULSES = ("parity_fft_cross", "parity_pfb_cross", "tap_corrected_cross", "tap_uncorrectable_cross",
          "dsp96_corrected_cross", "dsp72_corrected_cross", "sequencer_corrected_cross",
          "moment_corrected_cross", "moment_uncorrectable_cross", "stokes_corrected_cross",
          "stokes_uncorrectable_cross", "corrupt_interval_cross", "diag_dropped_cross",
          "flags_dropped_cross", "products_dropped_cross", "spectrum_lost_cross", "capture_slip_cross",
          "parity_spectrum_cross",
          "capture_corrected_cross")
LINK_STATUS = [
    ("link enables and timeouts", "settings_cross", "handshake", None),
    ("link select command", "select_cross", "handshake", None),
    ("link in Run, active link", "link_level_cross", "sync", None),
    ("time-codes and tag", "link_view_cross", "handshake", None),
    ("failover with new link", "failover_cross", "handshake", None),
    ("reply dropped", "reply_dropped_cross", "handshake", None),
    ("link error pulses, nominal", "link_error_nom_cross.u_handshake", "handshake", None),
    ("link error pulses, redundant", "link_error_red_cross.u_handshake", "handshake", None),
    ("link corrections", "links_corrected_cross.u_handshake", "handshake", None),
]
LINK_UNIT = [
    ("science packets", "links.science_fifo", "fifo", 7.5),
    ("control packets", "links.control_fifo", "fifo", 7.5),
]
for link in LINKS:
    LINK_UNIT += [
        ("received tokens", "links.%s.token_fifo" % link, "fifo", None),
        ("receive activity", "links.%s.activity_to_tx" % link, "sync", 7.5),
        ("epoch", "links.%s.epoch_to_rx" % link, "sync", 7.5),
        ("receive reset", "links.%s.rx_reset_sync" % link, "reset", 7.5),
        ("received packets", "links.%s.packet_crossing" % link, "fifo", 7.5),
    ]

LISTED = [
    # clock and reset plan, crossings made at the top level
    ("capture words", "capture_fifo", "fifo", None),
    ("spectrum words", "spectrum_fifo", "fifo", None),
    ("divided ADC clock", "clocks.adc_tick_sync", "sync", None),
    ("trained, capturing", "trained_cross", "sync", None),
    ("capture error pulses", "capture_error_cross.u_handshake", "handshake", None),
    ("train requests", "train_cross", "sync", None),
    ("lane delays", "lane_delay_cross", "handshake", None),
    ("run level to dsp96", "clocks.dsp96_hold_cross", "sync", None),
    ("run level to dsp72", "clocks.dsp72_hold_cross", "sync", None),
    ("PLL lock", "clocks.lock_sync", "async", None),
    ("DSP PLL reset", "clocks.dsp_pll", "hard", None),
    ("clock switch select, dsp96", "clocks.dsp96_switch", "hard", None),
    ("clock switch select, dsp72", "clocks.dsp72_switch", "hard", None),
    ("time-code tag to dsp72", "tag_cross", "handshake", None),
    ("failover to dsp72", "failover_to_dsp72.u_handshake", "handshake", None),
    ("uncorrectable tap word", "tap_detail_cross", "handshake", None),
    ("interval and long counts", "counts_cross", "handshake", None),
] + LINK_STATUS + [
    ("dsp96 and dsp72 pulses", name + ".u_handshake", "handshake", None) for name in PULSES
] + [
    # clock and reset plan, resets
    ("domain reset", "clocks." + name, "reset", None)
    for name in ("adc_reset", "dsp96_reset", "dsp72_reset", "tx100_reset")
] + [
    # configuration link
    ("set and commit number", "configuration.%s.u_copy" % side, "handshake", None) for side in ("u_dsp72", "u_dsp96")
] + [
    ("acknowledged number", "configuration.%s.u_ack" % side, "handshake", None) for side in ("u_dsp72", "u_dsp96")
] + [
    ("request level", "configuration.%s.request_to_src" % side, "sync", None) for side in ("u_dsp72", "u_dsp96")
] + [
    ("control reset", "configuration.%s.src_reset_to_dst" % side, "reset", None) for side in ("u_dsp72", "u_dsp96")
] + [
    ("tap words", "configuration.u_tap_queue", "fifo", None),
    ("upload-active level", "configuration.active_to_dsp96", "sync", None),
] + LINK_UNIT

# The fallback image keeps the links, the control domain and the link PLL.
FALLBACK = [
    ("PLL lock", "lock_sync", "async", None),
    ("tx100 reset", "tx100_reset", "reset", None),
] + LINK_STATUS + LINK_UNIT

# Gray pointers of the received tokens towards rx are bounded by one rx period
# at 67 MHz, everything else in the link unit by 7.5 ns.
OVERRIDES = [("links.*.token_fifo.rd_ptr_to_wr", 14.9), ("links.*.token_fifo.*", 7.5)]

# FIFO STORAGE
# Pointer synchronizer of each FIFO module, and the read-clock edges from the
# pointer's first synchronizer flop to the edge that reads the new word.
FIFO_POINTERS = (("wr_ptr_to_rd", 1), ("commit_to_rd", 3))

# A triplicated pointer (cdc_async_fifo_voted) crosses through the
# synchronizer u_sync inside its cdc_sync_voted, so any part of the path
# may name the pointer.
GRAY = ("wr_ptr_to_rd", "rd_ptr_to_wr", "start_to_wr", "commit_to_rd")
META = re.compile(r"^(?P<inst>.+)\.meta(?:\[(?P<bit>\d+)\])?$")
HOLD = re.compile(r"^(?P<inst>.+)\.hold_(?:data|parity)(?:\[(?P<bit>\d+)\])?$")
# The entries of cdc_async_fifo_voted are triplicated flops, read as the
# storage of a FIFO.
ENTRY = re.compile(r"\.g_entry\[\d+\]\.u_entry\.tmr_[abc]\.")
CHAIN = re.compile(r"^(?P<inst>.+)\.chain(?:\[(?P<bit>\d+)\])?$")

ASYNC = "<async>"                            # a source without a clock (PLL lock)
PIN = "<pin>"                                # an input pin
CLOCK = "<clock>"                            # a clock net used as data
HARD = "<hard>"                              # an asynchronous input of a PLL or clock switch
UNCLOCKED = "<unclocked>"                    # a register without a clock net
MANY = "..."                                 # a source set cut short


def clock_of(event):
    return event.split(" ", 1)[1] if event and " " in event else event


def database_root():
    for root in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        if root and os.path.isdir(os.path.join(root, "ECP5")):
            return root
    raise OSError("Trellis database not found (set TRELLIS_DB)")


class Timing:
    """Cell figures of the Trellis timing database, in ns."""

    def __init__(self, speed):
        path = os.path.join(database_root(), "ECP5", "timing", "speed_%d" % speed, "cells.json")
        with open(path) as handle:
            self.cells = json.load(handle)

    def arc(self, cell, source, sink, low=False):
        pick = min if low else max
        values = [pick(entry["rising"] + entry["falling"]) for entry in self.cells[cell]
                  if entry["type"] == "IOPath" and entry["from_pin"] == source
                  and re.fullmatch(sink, entry["to_pin"])]
        if not values:
            raise KeyError("no %s -> %s arc of %s in the timing database" % (source, sink, cell))
        return pick(values) / 1000.0

    def hold(self, cell, pin=None):
        values = [max(entry["hold"]) for entry in self.cells[cell]
                  if entry["type"] == "SetupHold" and (pin is None or re.fullmatch(pin, entry["pin"]))]
        if not values:
            raise KeyError("no hold time of %s %s in the timing database" % (cell, pin or ""))
        return max(values) / 1000.0


def ebr_key(cell):
    parameters = cell.get("parameters", {})
    return "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (parameters.get("REGMODE_A", "NOREG"),
                                                parameters.get("REGMODE_B", "NOREG"))


class Netlist:
    """Routed nextpnr netlist with the clock domain of every source and sink."""

    def __init__(self, design, clock_names):
        modules = design["modules"]
        top = next((module for module in modules.values()
                    if module.get("attributes", {}).get("top")), None) or modules[next(iter(modules))]
        self.cells = top["cells"]
        self.names = {}
        for name, entry in top["netnames"].items():
            for bit in entry["bits"]:
                self.names.setdefault(bit, []).append(name)
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))
        self.clock_names = clock_names
        self.memo = {}

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port)
        return bits[0] if bits and isinstance(bits[0], int) else None

    def domain(self, cell, port):
        bit = self.bit(cell, port)
        if bit is None:
            return UNCLOCKED
        names = self.names.get(bit, [])
        for name in names:
            if name in self.clock_names:
                return name
        for name in names:
            if name.startswith("$glbnet$"):
                return name
        return names[0] if names else "net%d" % bit

    def net_name(self, bit, pattern=None):
        for name in self.names.get(bit, []):
            if pattern is None or pattern.match(name):
                return name
        return None

    def flop_name(self, cell, pattern):
        """Name of a flop's register, from its output net or its own name."""
        if cell not in self.cells or self.cells[cell]["type"] != "TRELLIS_FF":
            return None
        name = self.net_name(self.bit(cell, "Q"), pattern)
        if name is None:
            # nextpnr keeps one name per net, so a register whose output
            # also drives a port keeps its own name only in its cell.
            stripped = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
            name = stripped if pattern.match(stripped) else None
        return name

    def wide(self, cell):
        parameters = self.cells[cell].get("parameters", {})
        return any(int(str(parameters.get(key, "0")).strip() or "0", 2 if len(str(parameters.get(key, ""))) > 8 else 10)
                   == 36 for key in ("DATA_WIDTH_A", "DATA_WIDTH_B"))

    def mult_clock(self, cell):
        """Clock port of a multiplier's registers, or None for a combinational one."""
        # nextpnr connects a clock to CLK0 of an unregistered multiplier
        # too, so the register settings decide.
        parameters = self.cells[cell].get("parameters", {})
        used = sorted(set(value.strip() for key, value in parameters.items()
                          if key.startswith("REG_") and key.endswith("_CLK") and value.strip() != "NONE"))
        if len(used) > 1:
            raise KeyError("multiplier %s has registers on %s" % (cell, ", ".join(used)))
        return used[0] if used else None

    def data_driver(self, cell):
        for port in ("DI", "M"):
            bit = self.bit(cell, port)
            if bit in self.driver:
                return self.driver[bit][0]
        return None

    # CELL ROLES
    # Each output is a flop output of a domain, combinational from inputs,
    # RAM storage written in a domain, or a source without a clock. Each
    # sequential input is captured in a domain.
    def outputs(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        ports = [port for port, direction in cell.get("port_directions", {}).items()
                 if direction == "output" and self.bit(name, port) is not None]
        inputs = [port for port, direction in cell.get("port_directions", {}).items()
                  if direction != "output" and self.bit(name, port) is not None]
        parameters = cell.get("parameters", {})
        roles = {}
        if kind == "TRELLIS_FF":
            roles = {port: ("flop", self.domain(name, "CLK")) for port in ports}
        elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            read = [port for port in inputs if port in ("A", "B", "C", "D", "M", "FXA", "FXB")]
            roles = {port: ("storage", self.domain(name, "WCK"), read) for port in ports}
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            logic = [port for port in inputs if port not in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")]
            roles = {port: ("comb", logic) for port in ports}
        elif kind == "DP16KD":
            # In the 36-bit mode port A writes and port B reads, and the
            # read word comes out on both DOA and DOB.
            wide = self.wide(name)
            for port in ports:
                side = "B" if wide else port[2]
                other = "A" if wide else "B" if side == "A" else "A"
                roles[port] = ("flop", self.domain(name, "CLK" + side))
                writes = wide or self.bit(name, "WE" + other) is not None
                write_domain = self.domain(name, "CLK" + other)
                if writes and write_domain not in (UNCLOCKED, self.domain(name, "CLK" + side)):
                    roles[port] = ("ebr", self.domain(name, "CLK" + side), self.domain(name, "CLK" + other))
        elif kind == "MULT18X18D":
            clock = self.mult_clock(name)
            if clock:
                roles = {port: ("flop", self.domain(name, clock)) for port in ports}
            else:
                roles = {port: ("comb", [port for port in inputs if port[:3] not in ("CLK", "RST") and
                                         port[:2] != "CE"]) for port in ports}
        elif kind == "IOLOGIC":
            for port in ports:
                if port in ("INDD", "INFF"):
                    roles[port] = ("comb", [p for p in inputs if p in ("PADDI", "DI")])
                else:
                    roles[port] = ("flop", self.domain(name, "CLK"))
        elif kind == "TRELLIS_IO":
            roles = {port: ("source", PIN) for port in ports}
        elif kind == "EHXPLLL":
            roles = {port: ("source", ASYNC if port in ("LOCK", "INTLOCK") else CLOCK) for port in ports}
        elif kind in ("DCCA", "DCSC"):
            roles = {port: ("source", CLOCK) for port in ports}
        else:
            raise KeyError("cell %s of type %s has no timing role" % (name, kind))
        return roles

    def captures(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        inputs = [port for port, direction in cell.get("port_directions", {}).items()
                  if direction != "output" and self.bit(name, port) is not None]
        found = {}
        if kind == "TRELLIS_FF":
            domain = self.domain(name, "CLK")
            for port in inputs:
                if port == "LSR" and parameters.get("SRMODE") == "ASYNC":
                    found[port] = ("reset", domain)
                elif port in ("DI", "M", "CE", "LSR"):
                    found[port] = ("data", domain)
        elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            for port in inputs:
                if port in ("WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3"):
                    found[port] = ("data", self.domain(name, "WCK"))
        elif kind == "DP16KD":
            wide = self.wide(name)
            for port in inputs:
                match = re.fullmatch(r"(DI|AD|CS|CE|OCE|WE|RST)([AB])\d*", port)
                if match:
                    side = "A" if wide and match.group(1) == "DI" else match.group(2)
                    domain = self.domain(name, "CLK" + side)
                    reset = match.group(1) == "RST" and parameters.get("RESETMODE") == "ASYNC"
                    found[port] = ("reset" if reset else "data", domain)
        elif kind == "MULT18X18D":
            clock = self.mult_clock(name)
            if clock:
                for port in inputs:
                    if not port.startswith("CLK"):
                        found[port] = ("data", self.domain(name, clock))
        elif kind == "IOLOGIC":
            for port in inputs:
                if port not in ("CLK", "ECLK", "PADDI", "DI"):
                    found[port] = ("data", self.domain(name, "CLK"))
        elif kind in ("EHXPLLL", "DCSC", "DCCA"):
            for port in inputs:
                if port not in ("CLKI", "CLKFB", "CLK0", "CLK1"):
                    found[port] = ("hard", HARD)
        return found

    def reach(self, cell, port):
        return set(source[8:] for ids in self.sources(self.bit(cell, port)).values()
                   for source in ids if source.startswith("storage:"))

    # SOURCES
    # The flops and other sources in the fan-in of a net, by domain, cut
    # short after a few per domain.
    def sources(self, start):
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            if bit not in self.driver:
                self.memo[bit] = {}
                continue
            cell, port = self.driver[bit]
            role = self.outputs(cell)[port]
            if role[0] in ("flop", "source", "ebr"):
                found = {role[1]: {"storage:" + cell if role[0] == "flop" and ENTRY.search(cell) else cell}}
                if role[0] == "ebr":
                    found[role[2]] = {"storage:" + cell}
                self.memo[bit] = found
                continue
            inputs = [self.bit(cell, other) for other in role[-1]]
            inputs = [other for other in inputs if other is not None]
            if not expanded:
                active.add(bit)
                stack.append((bit, True))
                stack.extend((other, False) for other in inputs if other not in self.memo and other not in active)
                continue
            found = {}
            if role[0] == "storage":
                found[role[1]] = {"storage:" + cell}
            for other in inputs:
                for domain, ids in self.memo.get(other, {}).items():
                    merged = found.setdefault(domain, set())
                    if MANY not in merged:
                        merged |= ids
                        if sum(1 for source in merged if not source.startswith("storage:")) > 3:
                            found[domain] = {MANY}
            active.discard(bit)
            self.memo[bit] = found
        return self.memo.get(start, {})


def main():
    parser = argparse.ArgumentParser(description="Routed clock-domain crossings and hold of an ECP5 image")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("report", help="report of the same run, written with --detailed-timing-report")
    parser.add_argument("--unit", default="", help="instance path of the netlist top in rfi_top (links. for spw_links)")
    parser.add_argument("--image", choices=("primary", "fallback"), default="primary",
                        help="list of crossings to expect")
    parser.add_argument("--list", action="store_true", help="print every crossing endpoint and its sources")
    parser.add_argument("--hold", action="store_true", help="report the hold slack of every clock instead")
    parser.add_argument("--speed", type=int, default=7)
    parser.add_argument("--skew", type=float, default=0.5,
                        help="allowance in ns for clock skew within one network (assumed)")
    args = parser.parse_args()

    passed = failed = 0

    def fail(text):
        nonlocal failed
        print("FAIL " + text)
        failed += 1

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
        periods = {name: 1000.0 / value["constraint"] for name, value in report["fmax"].items()}
        timings = report["detailed_net_timings"]
        timing = Timing(args.speed)
        netlist = Netlist(design, periods)
    except (OSError, ValueError, KeyError, StopIteration, ZeroDivisionError, TypeError) as error:
        print("FAIL cannot read the routed netlist, its detailed report and the timing database: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(1)
    cells = netlist.cells
    prefix = args.unit

    # ARRIVALS
    # Per sequential input, every arrival (min, max) that nextpnr reports.
    # The report names the launching clock of a net's first arrival only, so
    # the launching domains come from the netlist and a bound takes the
    # largest arrival of the input, whatever launched it.
    arrivals = {}
    try:
        for entry in timings:
            for sink in entry["endpoints"]:
                key = (sink["cell"], sink["port"])
                arrivals.setdefault(key, []).append((clock_of(sink["event"]), float(sink["delay"][0]),
                                                     float(sink["delay"][1])))
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print("FAIL unparsed entry in the detailed timing report: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(1)

    strangers = sorted(set(cell for cell, port in arrivals if cell not in cells))
    if strangers:
        print("FAIL %d endpoints of the report are not in the netlist, such as %s" % (len(strangers), strangers[0]))
        print("0 passed, 1 failed")
        sys.exit(1)

    if args.hold:
        sys.exit(hold_report(netlist, arrivals, timing))

    def latest(key):
        return max([entry[2] for entry in arrivals.get(key, [])] or [None], key=lambda x: -1 if x is None else x)

    def earliest(key):
        return min([entry[1] for entry in arrivals.get(key, [])] or [None], key=lambda x: 1e9 if x is None else x)

    listed = LISTED if args.image == "primary" else FALLBACK
    listed_bound = {path: figure for row, path, kind, figure in listed}

    def owner(inst):
        best = None
        for path in listed_bound:
            if inst == path or inst.startswith(path + "."):
                if best is None or len(path) > len(best):
                    best = path
        return best

    # CROSSING ENDPOINTS
    # Every sequential input whose fan-in holds a source of another domain.
    # Paths from pins belong to the interface budgets and are only counted.
    instances = {}
    unlisted = []
    pins = 0
    try:
        for name in sorted(cells):
            for port, (role, capture) in netlist.captures(name).items():
                bit = netlist.bit(name, port)
                found = netlist.sources(bit)
                foreign = {domain: ids for domain, ids in found.items() if domain != capture}
                if not foreign:
                    continue
                if set(foreign) == {PIN}:
                    pins += 1
                    continue
                foreign.pop(PIN, None)
                if args.list:
                    print("crossing %s.%s (%s): %s" % (prefix + name, port, capture, "; ".join(
                        "%s: %s" % (domain, ", ".join(sorted(ids))) for domain, ids in sorted(foreign.items()))))
                meta = netlist.flop_name(name, META)
                chain = netlist.flop_name(name, CHAIN) or netlist.flop_name(netlist.data_driver(name), CHAIN)
                holds = [netlist.flop_name(source, HOLD) for ids in foreign.values() for source in ids]
                storage = [source[8:] for ids in foreign.values() for source in ids if source.startswith("storage:")]
                every = [source for ids in found.values() for source in ids]
                kind = inst = None
                if meta and port in ("DI", "M") and role == "data":
                    inst = META.match(meta).group("inst")
                    kind = "async" if ASYNC in foreign else \
                        "gray" if set(inst.split(".")) & set(GRAY) else "sync"
                elif chain and role == "reset":
                    inst, kind = CHAIN.match(chain).group("inst"), "reset"
                elif holds and all(holds) and len(holds) == sum(len(ids) for ids in foreign.values()):
                    inst, kind = HOLD.match(holds[0]).group("inst"), "data"
                elif storage and len(storage) == sum(len(ids) for ids in foreign.values()):
                    inst = owner(prefix + storage[0])
                    inst = inst[len(prefix):] if inst else storage[0]
                    kind = "storage"
                elif role == "hard":
                    inst, kind = name, "hard"
                if kind is None:
                    unlisted.append((prefix + name, port, ",".join(sorted(foreign)), capture,
                                     latest((name, port))))
                    continue
                record = instances.setdefault((prefix + inst, kind), {
                    "launch": set(), "capture": set(), "bits": {}, "single": True, "cells": set(),
                    "rams": set(), "meta": []})
                record["launch"] |= set(foreign)
                record["capture"].add(capture)
                record["cells"].add(name)
                record["rams"] |= set(storage)
                if len(every) != 1 or MANY in every:
                    record["single"] = False
                if kind in ("sync", "gray", "async"):
                    record["meta"].append(name)
                record["bits"][(name, port)] = (latest((name, port)), earliest((name, port)))
    except KeyError as error:
        print("FAIL unparsed netlist: %s" % error)
        print("%d passed, %d failed" % (passed, failed + 1))
        sys.exit(1)

    # BOUNDS
    # Levels and handshake words within a destination period, Gray pointers
    # and reset bridges within the smaller period, each synchronizer's second
    # flop within a period of the first, and the FIFO storage within the
    # pointer latency.
    def period_bound(kind, record, listed_figure, inst):
        launch = [periods[c] for c in record["launch"] if c in periods]
        capture = [periods[c] for c in record["capture"] if c in periods]
        if not capture or (kind in ("gray", "reset") and not launch):
            return None
        bound = min(launch + capture) if kind in ("gray", "reset") else min(capture)
        for pattern, figure in OVERRIDES:
            if fnmatch.fnmatch(inst, pattern):
                bound = min(bound, figure)
                break
        if listed_figure is not None:
            bound = min(bound, listed_figure)
        return bound

    meta_hold = timing.hold("SLOGICB", r"M\d|DI\d")

    def settle(record):
        """Smallest time left to the first flop to settle, or an error."""
        left = None
        for name in record["meta"]:
            q = netlist.bit(name, "Q")
            period = periods.get(netlist.domain(name, "CLK"))
            second = [(sink, port) for sink, port in netlist.sinks.get(q, [])
                      if cells[sink]["type"] == "TRELLIS_FF" and port in ("DI", "M")
                      and "cdc_sync.v" in cells[sink].get("attributes", {}).get("src", "")]
            if not second:
                return "no second flop straight after %s" % name
            for sink, port in second:
                delay = latest((sink, port))
                if delay is None or period is None:
                    return "path %s -> %s not timed" % (name, sink)
                if left is None or period - delay < left:
                    left = period - delay
        return left

    def storage_bound(inst, record):
        """Budget and worst storage delay of a FIFO, or an error."""
        pointer = None
        for leaf, edges in FIFO_POINTERS:
            if any(name.startswith(inst[len(prefix):] + "." + leaf + ".") for name in cells):
                pointer = (inst[len(prefix):] + "." + leaf, edges)
        if pointer is None:
            return "no pointer synchronizer"
        gray = [entry[1] for (name, port), entries in arrivals.items()
                if name.startswith(pointer[0] + ".") and port in ("DI", "M") and netlist.flop_name(name, META)
                for entry in entries]
        if not gray:
            return "pointer %s not timed" % pointer[0]
        reads = [periods[c] for c in record["capture"] if c in periods]
        if not reads:
            return "no period for %s" % ",".join(sorted(record["capture"]))
        budget = min(gray) - meta_hold + pointer[1] * min(reads) - args.skew
        worst = 0.0
        for ram in sorted(record["rams"]):
            cell = cells[ram]
            if cell["type"] == "DP16KD":
                worst = max(worst, timing.arc(ebr_key(cell), "CLKA", r"DOA\d+"))
                continue
            if cell["type"] == "TRELLIS_FF":
                for (name, port), (late, early) in record["bits"].items():
                    if late is None:
                        return "read %s.%s not timed" % (name, port)
                    if ram in netlist.reach(name, port):
                        worst = max(worst, late)
                continue
            # A read flop fed straight from the RAM output is reached from
            # the read address only, so its earliest arrival less the
            # fastest clock-to-output and address-to-output bounds the route.
            write = timing.arc("SDPRAME", "WCK", r"F\d")
            fastest = timing.arc("SLOGICB", "CLK", r"Q\d", low=True) + timing.arc("SDPRAME", "RAD0", r"F\d", low=True)
            for (name, port), (late, early) in record["bits"].items():
                driver = netlist.driver.get(netlist.bit(name, port), (None, None))[0]
                if late is None:
                    return "read %s.%s not timed" % (name, port)
                if driver == ram:
                    worst = max(worst, write + early - fastest)
                elif ram in netlist.reach(name, port):
                    worst = max(worst, write + late)
        return budget, worst

    print("%-52s %-7s %-28s %4s %7s %6s %7s %6s" % ("instance", "kind", "from -> to", "bits", "worst", "skew",
                                                   "bound", "settle"))
    for (inst, kind), record in sorted(instances.items()):
        path = owner(inst)
        clocks = "%s -> %s" % (",".join(sorted(record["launch"])), ",".join(sorted(record["capture"])))
        delays = [delay for delay, low in record["bits"].values() if delay is not None]
        worst = max(delays) if delays else None
        skew = worst - min(delays) if kind == "gray" and delays else None
        bound = None
        left = None
        problem = None
        if path is None:
            problem = "crossing not listed in the clock plan or a unit note"
        elif kind == "storage":
            result = storage_bound(inst, record)
            if isinstance(result, str):
                problem = result
            else:
                bound, worst = result
                if worst > bound:
                    problem = "storage path %.2f ns over the pointer latency of %.2f ns" % (worst, bound)
        elif kind == "hard":
            if not record["single"]:
                problem = "input of a PLL or clock switch not driven from a single flop"
        else:
            if kind in ("sync", "gray", "async"):
                left = settle(record)
                if isinstance(left, str):
                    problem, left = left, None
                elif left < 0:
                    problem = "second flop %.2f ns late in its period" % -left
            if kind in ("sync", "async") and not record["single"]:
                problem = "input is not a single flop and can glitch"
            if kind != "async" and problem is None:
                bound = period_bound(kind, record, listed_bound.get(path), inst)
                if worst is None:
                    problem = "no crossing path into it is timed"
                elif bound is None:
                    problem = "no clock period for %s" % clocks
                elif worst > bound:
                    problem = "%.2f ns over the bound of %.2f ns" % (worst, bound)
                elif skew is not None and skew > bound:
                    problem = "Gray skew %.2f ns over %.2f ns" % (skew, bound)
        print("%-52s %-7s %-28s %4d %7s %6s %7s %6s" % (
            inst, kind, clocks[:28], len(record["bits"]), "-" if worst is None else "%.2f" % worst,
            "" if skew is None else "%.2f" % skew, "-" if bound is None else "%.2f" % bound,
            "" if left is None else "%.2f" % left))
        if problem:
            fail("%s: %s" % (inst, problem))
        else:
            passed += 1

    print("%d paths from pins left to the interface budgets" % pins)
    for cell, port, launch, capture, delay in sorted(unlisted):
        fail("%s.%s: %s -> %s (%s) is no synchronizer, handshake, FIFO or reset bridge input"
             % (cell, port, launch, capture, "not timed" if delay is None else "%.2f ns" % delay))

    # LISTED CROSSINGS PRESENT
    names = set(prefix + name for name in cells) | set(prefix + name for names in netlist.names.values()
                                                       for name in names)
    for row, path, kind, figure in listed:
        if prefix and not path.startswith(prefix):
            continue
        if not any(name == path or name.startswith(path + ".") for name in names):
            fail("%s (%s): not found in the netlist" % (path, row))
            continue
        if not any(inst == path or inst.startswith(path + ".") for inst, kind in instances):
            fail("%s (%s): found, but no crossing into it" % (path, row))
        else:
            passed += 1

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


# HOLD
# nextpnr times every path with a minimum as well as a maximum delay, but
# reports hold only as violations and puts no hold slack in its report. The
# slack here is the minimum arrival less the hold time of the sink, per clock
# and edge, with the clock network taken as free of skew as nextpnr takes it.
HOLD_CELLS = {"TRELLIS_FF": ("SLOGICB", {"DI": r"DI\d", "M": r"M\d", "CE": "CE", "LSR": "LSR"}),
              "TRELLIS_COMB": ("SDPRAME", {"WD": r"WD\d", "WRE": "WRE"})}


def hold_report(netlist, arrivals, timing):
    worst = {}
    for (name, port), entries in arrivals.items():
        cell = netlist.cells[name]
        captures = netlist.captures(name)
        if port not in captures:
            continue
        capture = captures[port][1]
        if capture not in netlist.sources(netlist.bit(name, port)):
            continue
        if cell["type"] in HOLD_CELLS:
            base, pins = HOLD_CELLS[cell["type"]]
            pin = pins.get(port, port)
        elif cell["type"] == "DP16KD":
            base, pin = ebr_key(cell), port
        elif cell["type"] == "IOLOGIC":
            base, pin = "IOLOGIC:MODE=IDDRX1F", None
        else:
            base, pin = None, None
        hold = timing.hold(base, pin) if base else 0.0
        # Every arrival of the input counts, so an input that is also
        # reached from another clock gives a slack that is too small.
        slack = min(entry[1] for entry in entries) - hold
        key = "%s (%s)" % (capture, cell["type"])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, "%s.%s" % (name, port), slack + hold, hold)
    print("%-52s %8s %8s %8s  %s" % ("clock (sink)", "slack", "arrival", "hold", "endpoint"))
    failed = 0
    for key, (slack, endpoint, low, hold) in sorted(worst.items()):
        print("%-52s %8.3f %8.3f %8.3f  %s" % (key, slack, low, hold, endpoint))
        if slack < 0:
            print("FAIL hold %s: %.3f ns at %s" % (key, slack, endpoint))
            failed += 1
    if not worst:
        print("FAIL no same-clock path in the report")
        failed += 1
    print("%d passed, %d failed" % (len(worst) - failed if worst else 0, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    main()
