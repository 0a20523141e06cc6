#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile
import time

LINKS = (("nominal", "spw_nom_din", "spw_nom_sin", "links.nominal.rx_clk"),
         ("redundant", "spw_red_din", "spw_red_sin", "links.redundant.rx_clk"))
CORNERS = ("slow", "fast")

# ASSUMED FIGURES (ns)
# None of these is taken from a data sheet of the peer, the cable or the
# device; each is marked assumed in the external interface timing note.
BIT_TIME = 10.0                              # 100 Mb/s
PEER_JITTER = 0.5                            # shortest bit is BIT_TIME less this
PEER_SKEW = 0.5                              # data to strobe at the peer's pins
CABLE_SKEW = 0.5                             # cable, connectors and board
RECEIVER_SKEW = 0.1                          # between the two LVDS receivers
NETWORK_MAX = 3.0                            # DCC and primary network, upper bound
DERATE = 0.05                                # on-chip delays, against each check

# The receive clock changes at every bit boundary, so each of its phases lasts
# at least the shortest bit less the skew (8.4 ns). nextpnr times the paths
# between its two edges against half the constrained period, which must not
# be longer than that phase.
SHORTEST_PHASE = BIT_TIME - PEER_JITTER - (PEER_SKEW + CABLE_SKEW + RECEIVER_SKEW)

# The pips of the primary clock network and of the entry into the DCC belong
# to nextpnr's default timing class, which is a 50 ps placeholder and not a
# figure of the device. They count as zero for the setup checks and are
# replaced by NETWORK_MAX for the hold checks.
PLACEHOLDER_PS = 50


# ROUTED DELAYS (runs inside nextpnr-ecp5 --run)

def database_root():
    for root in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        if root and os.path.isdir(os.path.join(root, "ECP5")):
            return root
    raise RuntimeError("Trellis database not found (set TRELLIS_DB)")


class CellTiming:
    """Slice figures of the Trellis timing database, as nextpnr maps them, in ps."""

    COMB = {("A", "F"): ("A0", "F0"), ("B", "F"): ("B0", "F0"), ("C", "F"): ("C0", "F0"),
            ("D", "F"): ("D0", "F0"), ("A", "OFX"): ("A0", "OFX0"), ("B", "OFX"): ("B0", "OFX0"),
            ("C", "OFX"): ("C0", "OFX0"), ("D", "OFX"): ("D0", "OFX0"), ("M", "OFX"): ("M0", "OFX0"),
            ("FXA", "OFX"): ("FXA", "OFX1"), ("FXB", "OFX"): ("FXB", "OFX1")}
    FLOP = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}

    def __init__(self, speed):
        path = os.path.join(database_root(), "ECP5", "timing", "speed_%d" % speed, "cells.json")
        with open(path) as handle:
            self.slice = json.load(handle)["SLOGICB"]

    def arc(self, source, sink):
        values = [entry["rising"] + entry["falling"] for entry in self.slice
                  if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink]
        if not values:
            raise RuntimeError("no SLOGICB arc %s -> %s in the timing database" % (source, sink))
        return min(min(value) for value in values), max(max(value) for value in values)

    def comb(self, source, sink):
        if (source, sink) == ("F1", "OFX"):
            total, lut = self.arc("A1", "OFX0"), self.arc("A1", "F1")
            return total[0] - lut[0], total[1] - lut[1]
        if (source, sink) not in self.COMB:
            raise RuntimeError("no slice arc %s -> %s" % (source, sink))
        return self.arc(*self.COMB[(source, sink)])

    def check(self, port):
        entries = [entry for entry in self.slice
                   if entry["type"] == "SetupHold" and entry["pin"] == self.FLOP[port]]
        if not entries:
            raise RuntimeError("no setup and hold of SLOGICB %s in the timing database" % port)
        return {"setup": [min(e["setup"][0] for e in entries), max(e["setup"][2] for e in entries)],
                "hold": [min(e["hold"][0] for e in entries), max(e["hold"][2] for e in entries)]}


def routed(ctx, net, cell, port):
    """Delay of one routed connection as [fast, slow] ps, with the placeholder pips apart."""
    pips = {}
    for wire, pipmap in net.wires:
        pips[wire] = pipmap.pip
    if not pips:
        raise RuntimeError("net %s has no routing" % net.name)
    # Above its row branch (G_HPBX) the primary network is bound as segments
    # that other tiles name again without a pip, and every pip of it is a
    # placeholder. The walk ends at the branch, once the branch's tap in the
    # same row (L_HPBX or R_HPBX) is found bound, and the rest is left to
    # NETWORK_MAX.
    taps = set()
    for wire, pip in pips.items():
        location, _, name = wire.rpartition("/")
        if pip is not None and name[:6] in ("L_HPBX", "R_HPBX"):
            taps.add((location.split("/")[1], name[2:]))

    root = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    wire = ctx.getBelPinWire(cell.bel, port)
    total = [0, 0]
    placeholder = [0, 0]
    count = 0
    for _ in range(10000):
        if wire == root:
            break
        pip = pips.get(wire)
        if pip is None:
            location, _, name = wire.rpartition("/")
            if name.startswith("G_HPBX") and (location.split("/")[1], name[2:]) in taps:
                break
            raise RuntimeError("net %s does not reach %s.%s (wire %s unrouted)" % (net.name, cell.name, port, wire))
        delay = ctx.getPipDelay(pip)
        fast, slow = delay.minDelay(), delay.maxDelay()
        if fast == PLACEHOLDER_PS and slow == PLACEHOLDER_PS:
            placeholder = [placeholder[0] + fast, placeholder[1] + slow]
            count += 1
        else:
            total = [total[0] + fast, total[1] + slow]
        wire = ctx.getPipSrcWire(pip)
    else:
        raise RuntimeError("net %s: routing to %s.%s does not end" % (net.name, cell.name, port))
    if not net.name.startswith("$glbnet$"):
        reported = ctx.getNetinfoRouteDelay(net, net_user(net, cell, port))
        if abs(reported - total[1] - placeholder[1]) > 1:
            raise RuntimeError("net %s to %s.%s: walked %d ps, nextpnr gives %d ps"
                               % (net.name, cell.name, port, total[1] + placeholder[1], reported))
    return {"route": total, "placeholder": placeholder, "placeholder_pips": count}


def each(container):
    # nextpnr's iterators are not iterable themselves, so comprehensions and
    # list() fail on them while a plain loop works.
    items = []
    for item in container:
        items.append(item)
    return items


def net_user(net, cell, port):
    for user in each(net.users):
        if user.cell.name == cell.name and user.port == port:
            return user
    raise RuntimeError("%s.%s is not a user of %s" % (cell.name, port, net.name))


def parameter(cell, name, default):
    try:
        return str(cell.params[name]).strip()
    except (KeyError, IndexError):
        return default


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def input_net(ctx, port):
    name = port + "$tr_io"
    if name not in ctx.cells:
        raise RuntimeError("no I/O cell %s" % name)
    cell = ctx.cells[name]
    net = port_net(cell, "O")
    if net is None:
        raise RuntimeError("I/O cell %s drives no net" % name)
    return cell, net


def extract_link(ctx, timing, data_port, strobe_port, clock_name):
    data_io, data_net = input_net(ctx, data_port)
    strobe_io, strobe_net = input_net(ctx, strobe_port)
    if clock_name not in ctx.nets:
        raise RuntimeError("no net %s" % clock_name)
    clock_net = ctx.nets[clock_name]
    xor = clock_net.driver.cell
    if xor is None or xor.type != "TRELLIS_COMB":
        raise RuntimeError("%s is not driven by a LUT" % clock_name)
    buffers = [user for user in each(clock_net.users) if user.cell.type == "DCCA"]
    if len(buffers) != 1 or len(each(clock_net.users)) != 1:
        raise RuntimeError("%s must drive exactly one DCCA" % clock_name)
    buffer = buffers[0].cell
    network = port_net(buffer, "CLKO")
    if network is None:
        raise RuntimeError("DCCA of %s drives no net" % clock_name)

    # CLOCK PATH
    # data or strobe pin into the xor LUT, the LUT, its output into the DCC
    xor_inputs = {}
    for role, net in (("data", data_net), ("strobe", strobe_net)):
        ports = [user.port for user in each(net.users) if user.cell.name == xor.name]
        if len(ports) != 1:
            raise RuntimeError("%s reaches the xor LUT %s %d times" % (net.name, xor.name, len(ports)))
        xor_inputs[role] = dict(routed(ctx, net, xor, ports[0]), port=ports[0],
                                cell=timing.comb(ports[0], "F"))
    to_buffer = routed(ctx, clock_net, buffer, "CLKI")

    # DATA PATHS
    # Arrivals from the data pin at every flip-flop input it reaches through
    # LUTs, per corner the shortest and the longest.
    arrival = {data_net.name: {"fast": [0, 0], "slow": [0, 0], "path": [data_port]}}
    pending = [data_net]
    sinks = {}
    steps = 0
    while pending:
        steps += 1
        if steps > 100000:
            raise RuntimeError("data paths of %s do not end" % data_port)
        net = pending.pop()
        here = arrival[net.name]
        for user in each(net.users):
            cell = user.cell
            if cell.name == xor.name:
                continue
            hop = routed(ctx, net, cell, user.port)
            wire = [hop["route"][0] + hop["placeholder"][0], hop["route"][1] + hop["placeholder"][1]]
            if cell.type == "TRELLIS_FF":
                if user.port not in CellTiming.FLOP:
                    raise RuntimeError("%s reaches %s.%s" % (data_port, cell.name, user.port))
                clock = port_net(cell, "CLK")
                key = cell.name + "." + user.port
                entry = sinks.setdefault(key, {
                    "cell": cell.name, "port": user.port, "bel": cell.bel,
                    "clock": clock.name if clock else None,
                    "edge": "fall" if parameter(cell, "CLKMUX", "CLK") == "INV" else "rise",
                    "fast": [None, None], "slow": [None, None], "path": None})
                for corner, index in (("fast", 0), ("slow", 1)):
                    low = here[corner][0] + wire[index]
                    high = here[corner][1] + wire[index]
                    span = entry[corner]
                    span[0] = low if span[0] is None else min(span[0], low)
                    if span[1] is None or high > span[1]:
                        span[1] = high
                        if corner == "slow":
                            entry["path"] = here["path"] + ["%s.%s" % (cell.name, user.port)]
                continue
            if cell.type != "TRELLIS_COMB" or parameter(cell, "MODE", "LOGIC") != "LOGIC":
                raise RuntimeError("%s reaches %s (%s), which the budget does not model"
                                   % (data_port, cell.name, cell.type))
            for output in ("F", "OFX"):
                driven = port_net(cell, output)
                if driven is None:
                    continue
                if user.port in ("A", "B", "C", "D") or (user.port, output) in (
                        ("M", "OFX"), ("F1", "OFX"), ("FXA", "OFX"), ("FXB", "OFX")):
                    lut = timing.comb(user.port, output)
                else:
                    continue
                step = {"fast": [here["fast"][0] + wire[0] + lut[0], here["fast"][1] + wire[0] + lut[0]],
                        "slow": [here["slow"][0] + wire[1] + lut[1], here["slow"][1] + wire[1] + lut[1]],
                        "path": here["path"] + ["%s.%s" % (cell.name, user.port)]}
                old = arrival.get(driven.name)
                if old is None:
                    arrival[driven.name] = step
                    pending.append(driven)
                    continue
                changed = False
                for corner in ("fast", "slow"):
                    if step[corner][0] < old[corner][0]:
                        old[corner][0] = step[corner][0]
                        changed = True
                    if step[corner][1] > old[corner][1]:
                        old[corner][1] = step[corner][1]
                        if corner == "slow":
                            old["path"] = step["path"]
                        changed = True
                if changed:
                    pending.append(driven)

    # CLOCK NETWORK TO EVERY SAMPLING FLIP-FLOP
    if not sinks:
        raise RuntimeError("%s reaches no flip-flop" % data_port)
    for entry in sinks.values():
        if entry["clock"] != network.name:
            raise RuntimeError("%s reaches %s on clock %s, not on %s"
                               % (data_port, entry["cell"], entry["clock"], network.name))
        cell = ctx.cells[entry["cell"]]
        entry["network"] = routed(ctx, network, cell, "CLK")
        entry["check"] = timing.check(entry["port"])

    return {"data_pin": {"port": data_port, "bel": data_io.bel},
            "strobe_pin": {"port": strobe_port, "bel": strobe_io.bel},
            "xor": {"cell": xor.name, "bel": xor.bel, "inputs": xor_inputs},
            "to_buffer": dict(to_buffer, cell=buffer.name, bel=buffer.bel),
            "network": network.name,
            "sinks": sorted(sinks.values(), key=lambda entry: (entry["cell"], entry["port"]))}


def extract(ctx):
    timing = CellTiming(int(os.environ.get("SPW_RX_SPEED", "7")))
    figures = {"links": {}}
    for link, data_port, strobe_port, clock_name in LINKS:
        figures["links"][link] = extract_link(ctx, timing, data_port, strobe_port, clock_name)
    with open(os.environ["SPW_RX_FIGURES"], "w") as handle:
        json.dump(figures, handle, indent=1)


# BUDGET

def ns(value_ps):
    return value_ps / 1000.0


def budget(figures):
    """Slack of the four checks per link, edge and corner, in ns."""
    index = {"fast": 0, "slow": 1}
    rows = []
    for link, _, _, _ in LINKS:
        if link not in figures.get("links", {}):
            raise KeyError("no figures for the %s link" % link)
        entry = figures["links"][link]
        for edge in ("rise", "fall"):
            sinks = [sink for sink in entry["sinks"] if sink["edge"] == edge]
            if not sinks:
                raise KeyError("%s link: no flip-flop samples the data pin on the %s edge" % (link, edge))
            for corner in CORNERS:
                at = index[corner]
                shortest_bit = BIT_TIME - PEER_JITTER
                skew = PEER_SKEW + CABLE_SKEW + RECEIVER_SKEW
                worst = {}
                for sink in sinks:
                    data_long = ns(sink[corner][1]) * (1 + DERATE)
                    data_short = ns(sink[corner][0]) * (1 - DERATE)
                    setup = ns(sink["check"]["setup"][at])
                    hold = ns(sink["check"]["hold"][at])
                    network = sink["network"]
                    for role, made_by in (("data", "D"), ("strobe", "S")):
                        source = entry["xor"]["inputs"][role]
                        fabric = ns(source["route"][at] + source["cell"][at] + entry["to_buffer"]["route"][at]
                                    + network["route"][at])
                        placeholders = ns(source["placeholder"][at] + entry["to_buffer"]["placeholder"][at]
                                          + network["placeholder"][at])
                        clock_early = fabric * (1 - DERATE)
                        clock_late = (fabric + placeholders + NETWORK_MAX) * (1 + DERATE)
                        if made_by == "D":
                            slack_setup = clock_early - data_long - setup
                            slack_hold = shortest_bit + data_short - clock_late - hold
                        else:
                            slack_setup = shortest_bit - skew + clock_early - data_long - setup
                            slack_hold = shortest_bit - skew + data_short - clock_late - hold
                        for check, slack in (("setup " + made_by, slack_setup), ("hold " + made_by, slack_hold)):
                            if check not in worst or slack < worst[check][0]:
                                worst[check] = (slack, sink["cell"] + "." + sink["port"], clock_early,
                                                clock_late, data_short, data_long)
                rows.append({"link": link, "edge": edge, "corner": corner, "checks": worst})
    return rows


def report(figures, rows, run):
    print("SpaceWire receive budget of %s (ns; slow and fast corner, %d%% derate against each check)"
          % (run, round(DERATE * 100)))
    print("assumed: bit %.2f less peer jitter %.2f, skew peer %.2f + cable %.2f + receivers %.2f,"
          " DCC and network at most %.2f" % (BIT_TIME, PEER_JITTER, PEER_SKEW, CABLE_SKEW, RECEIVER_SKEW,
                                             NETWORK_MAX))
    for link, _, _, _ in LINKS:
        entry = figures["links"][link]
        xor = entry["xor"]
        print("%s link: pins %s and %s, xor LUT %s, DCC %s, %d sampling inputs"
              % (link, entry["data_pin"]["bel"], entry["strobe_pin"]["bel"], xor["bel"], entry["to_buffer"]["bel"],
                 len(entry["sinks"])))
        for role in ("data", "strobe"):
            source = xor["inputs"][role]
            print("  %-6s pin to LUT %s: %.3f to %.3f, LUT %.3f to %.3f" % (
                role, source["port"], ns(source["route"][0]), ns(source["route"][1]), ns(source["cell"][0]),
                ns(source["cell"][1])))
        print("  LUT to DCC: %.3f to %.3f and %d placeholder pips" % (
            ns(entry["to_buffer"]["route"][0]), ns(entry["to_buffer"]["route"][1]),
            entry["to_buffer"]["placeholder_pips"]))
        for edge in ("rise", "fall"):
            sinks = [sink for sink in entry["sinks"] if sink["edge"] == edge]
            if not sinks:
                continue
            longest = max(sinks, key=lambda sink: sink["slow"][1])
            shortest = min(sinks, key=lambda sink: sink["fast"][0])
            print("  %s edge: %d inputs, data pin to input %.3f (fast, shortest) to %.3f (slow, longest),"
                  " network %d to %d placeholder pips" % (
                      edge, len(sinks), ns(shortest["fast"][0]), ns(longest["slow"][1]),
                      min(sink["network"]["placeholder_pips"] for sink in sinks),
                      max(sink["network"]["placeholder_pips"] for sink in sinks)))
            print("    longest path: %s" % " > ".join(longest["path"]))
    print("%-10s %-5s %-5s %9s %9s %9s %9s  %s" % ("link", "edge", "corner", "setup D", "hold D", "setup S",
                                                 "hold S", "worst input"))
    failed = []
    for row in rows:
        checks = row["checks"]
        order = ("setup D", "hold D", "setup S", "hold S")
        worst = min(order, key=lambda check: checks[check][0])
        print("%-10s %-5s %-5s %9.3f %9.3f %9.3f %9.3f  %s (%s)" % (
            row["link"], row["edge"], row["corner"], *[checks[check][0] for check in order], checks[worst][1],
            worst))
        for check in order:
            if checks[check][0] < 0:
                failed.append("%s %s %s %s %.3f at %s" % (row["link"], row["edge"], row["corner"], check,
                                                         checks[check][0], checks[check][1]))
    return failed


def phase_check(fmax):
    """Receive clock constraints and Fmax against the shortest phase, as failure lines."""
    failed = []
    for link, _, _, clock in LINKS:
        found = [name for name in fmax if name in (clock, "$glbnet$" + clock)]
        if len(found) != 1:
            failed.append("%s link: clock %s not in the report" % (link, clock))
            continue
        entry = fmax[found[0]]
        half = 500.0 / entry["constraint"]
        print("%s link: constrained at %.2f MHz, half period %.3f ns against a shortest phase of %.3f ns,"
              " achieved %.2f MHz" % (link, entry["constraint"], half, SHORTEST_PHASE, entry["achieved"]))
        if half > SHORTEST_PHASE:
            failed.append("%s link: half period %.3f ns of the %.2f MHz constraint is longer than the shortest"
                          " phase %.3f ns" % (link, half, entry["constraint"], SHORTEST_PHASE))
        if 500.0 / entry["achieved"] > SHORTEST_PHASE:
            failed.append("%s link: %.2f MHz achieved, a half-period path longer than the shortest phase"
                          % (link, entry["achieved"]))
    return failed


def main():
    parser = argparse.ArgumentParser(description="SpaceWire receive budget from a routed run")
    parser.add_argument("run", help="run folder with the routed netlist rfi_top.json and report.json")
    parser.add_argument("--netlist", help="routed netlist, instead of rfi_top.json in the run folder")
    parser.add_argument("--report", help="nextpnr report, instead of report.json in the run folder")
    parser.add_argument("--figures", help="budget from a figures file instead of running nextpnr")
    parser.add_argument("--save", help="write the extracted figures to this file")
    parser.add_argument("--device", default="--85k")
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--speed", default="7")
    args = parser.parse_args()
    started = time.time()

    netlist = args.netlist or os.path.join(args.run, "rfi_top.json")
    report_path = args.report or os.path.join(args.run, "report.json")
    for path in ([] if args.figures else [netlist]) + [report_path]:
        if not os.path.isfile(path):
            print("spw_rx_budget: FAIL, no %s" % path)
            return 1
    with open(report_path) as handle:
        report_data = json.load(handle)
    if "fmax" not in report_data:
        print("spw_rx_budget: FAIL, %s has no fmax section (not a routed run)" % report_path)
        return 1

    if args.figures:
        with open(args.figures) as handle:
            figures = json.load(handle)
    else:
        handle, figures_path = tempfile.mkstemp(suffix=".json")
        os.close(handle)
        environment = dict(os.environ, SPW_RX_FIGURES=figures_path, SPW_RX_SPEED=args.speed)
        try:
            result = subprocess.run(
                ["nextpnr-ecp5", args.device, "--package", args.package, "--speed", args.speed,
                 "--json", netlist, "--run", os.path.abspath(__file__)],
                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            os.unlink(figures_path)
            print("spw_rx_budget: FAIL, nextpnr-ecp5 did not start (%s)" % error)
            return 1
        errors = [line for line in result.stdout.splitlines() if "ERROR" in line or "Error" in line
                  or "RuntimeError" in line]
        if result.returncode != 0 or os.path.getsize(figures_path) == 0:
            os.unlink(figures_path)
            print("\n".join(errors[-5:]) or result.stdout[-2000:])
            print("spw_rx_budget: FAIL, extraction in nextpnr-ecp5 ended with status %d" % result.returncode)
            return 1
        with open(figures_path) as handle:
            figures = json.load(handle)
        os.unlink(figures_path)
        if args.save:
            with open(args.save, "w") as handle:
                json.dump(figures, handle, indent=1)

    try:
        rows = budget(figures)
    except (KeyError, TypeError, IndexError) as error:
        print("spw_rx_budget: FAIL, incomplete figures (%s)" % error)
        return 1
    failed = report(figures, rows, args.run)
    try:
        phases = phase_check(report_data["fmax"])
    except (KeyError, TypeError, ZeroDivisionError) as error:
        phases = ["receive clocks of %s unparsed (%s)" % (report_path, error)]
    print("runtime %.0f s" % (time.time() - started))
    if failed or phases:
        for line in failed:
            print("negative: " + line)
        for line in phases:
            print("phase: " + line)
        print("spw_rx_budget: FAIL, %d negative slacks, %d phase failures" % (len(failed), len(phases)))
        return 1
    print("spw_rx_budget: PASS")
    return 0


if "ctx" in globals():
    extract(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main())
