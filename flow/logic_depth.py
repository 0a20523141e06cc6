#!/usr/bin/env python3
"""LUT levels on the deepest paths into a set of flip-flops, from a Yosys JSON netlist for the ECP5.

A level is a LUT4, a CCU2C entered anywhere but at its carry input, or a
wide-function multiplexer. A path starts at a flip-flop, a memory, a
multiplier, a clock or I/O cell or a top-level input. The loop figure counts
only paths that start at a flip-flop under --source (the target by default),
such as the loop of a triplicated group through its vote.
"""
import argparse
import json
import re
import sys

LEVEL = {"LUT4": (("A", "B", "C", "D"), ("Z",)),
         "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"), ("S0", "S1", "COUT")),
         "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
         "L6MUX21": (("D0", "D1", "SD"), ("Z",))}
CARRY = {"CCU2C": (("CIN",), ("S0", "S1", "COUT"))}
# Memories, multipliers, clock and I/O cells start a path like a flip-flop.
SOURCES = ("TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "DCCA", "DCSC",
           "EHXPLLL", "CLKDIVF", "DELAYF", "DELAYG", "IDDRX1F", "ODDRX1F", "TRELLIS_IO", "OSCG")
PRIMITIVE = re.compile(r"(?:^|\\)(%s)(?:\\|$)" % "|".join(("LUT4", "CCU2C", "PFUMX", "L6MUX21") + SOURCES))


def primitive(kind):
    match = PRIMITIVE.search(kind)
    return match.group(1) if match else None


def flatten(modules, name, prefix, ports, cells, next_id, names):
    module = modules[name]
    local = {}

    def bit(value):
        if isinstance(value, str):
            return ("const", value)
        if value not in local:
            local[value] = next_id[0]
            next_id[0] += 1
        return local[value]

    for port, entry in module["ports"].items():
        for index, value in enumerate(entry["bits"]):
            if port in ports and not isinstance(value, str):
                local[value] = ports[port][index]
    for cell_name, cell in module["cells"].items():
        full = prefix + cell_name
        connections = {port: [bit(value) for value in bits] for port, bits in cell["connections"].items()}
        kind = cell["type"]
        base = primitive(kind)
        if base is None and kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            flatten(modules, kind, full + ".", connections, cells, next_id, names)
        else:
            cells.append((full, base or kind, connections, cell.get("port_directions", {})))
    for net_name, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        for index, value in enumerate(entry["bits"]):
            if not isinstance(value, str):
                label = prefix + net_name + ("[%d]" % (index + entry.get("offset", 0)) if len(entry["bits"]) > 1 else "")
                names.setdefault(bit(value), label)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("top")
    parser.add_argument("target", help="name prefix of the flip-flops or of their outputs, such as manager.u_engine.")
    parser.add_argument("--source", help="name prefix of the flip-flops that start the loop (TARGET by default)")
    parser.add_argument("--top-bits", type=int, default=12, help="target bits to print")
    parser.add_argument("--trace", action="store_true", help="print the cells of the deepest loop")
    args = parser.parse_args()
    source_prefix = args.source or args.target

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        top = modules[args.top]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL cannot read %s: %s" % (args.netlist, error))
        sys.exit(1)

    cells = []
    next_id = [0]
    names = {}
    flatten(modules, args.top, "", {}, cells, next_id, names)

    # net depth from any source and from the loop's own flip-flops
    drivers = {}
    unknown = set()
    for full, base, connections, directions in cells:
        if base in LEVEL or base in SOURCES:
            for port, bits in connections.items():
                if directions.get(port) == "output":
                    for net in bits:
                        drivers[net] = (full, base, connections)
        elif any(directions.get(port) == "output" for port in connections):
            unknown.add(base)
    if unknown:
        print("FAIL cells of unknown timing: %s" % ", ".join(sorted(unknown)))
        sys.exit(1)

    memo = {}
    upstream_of = {}                         # net -> (upstream net on the deepest loop path, cell)

    def depth(net, stack=()):
        # (levels from any start, its start), (levels from a loop start, its start)
        if net in memo:
            return memo[net]
        if isinstance(net, tuple) or net not in drivers:
            result = ((0, names.get(net, "input") if not isinstance(net, tuple) else "constant"), (None, None))
            memo[net] = result
            return result
        full, base, connections = drivers[net]
        if base in SOURCES:
            label = names.get(net, full)
            loop = (0, label) if full.startswith(source_prefix) else (None, None)
            result = ((0, label), loop)
            memo[net] = result
            return result
        if net in stack:
            raise ValueError("combinational loop through %s" % full)
        best_any = (-1, None)
        best_loop = (None, None)
        for pins, step in ((LEVEL[base][0], 1), (CARRY.get(base, ((), ()))[0], 0)):
            for pin in pins:
                for upstream in connections.get(pin, []):
                    (any_levels, any_start), (loop_levels, loop_start) = depth(upstream, stack + (net,))
                    if any_levels + step > best_any[0] or (any_levels + step == best_any[0] and best_any[1] == "constant"):
                        best_any = (any_levels + step, any_start)
                    if loop_levels is not None and (best_loop[0] is None or loop_levels + step > best_loop[0]):
                        best_loop = (loop_levels + step, loop_start)
                        upstream_of[net] = (upstream, full)
        result = (best_any, best_loop)
        memo[net] = result
        return result

    sys.setrecursionlimit(100000)
    rows = []
    try:
        for full, base, connections, directions in cells:
            label = names.get(connections.get("Q", [None])[0], full)
            if base == "TRELLIS_FF" and (full.startswith(args.target) or label.startswith(args.target)):
                for net in connections.get("DI", []):
                    (any_levels, any_start), (loop_levels, loop_start) = depth(net)
                    rows.append((loop_levels if loop_levels is not None else -1, any_levels, label,
                                 loop_start, any_start, net))
    except ValueError as error:
        print("FAIL %s" % error)
        sys.exit(1)
    if not rows:
        print("FAIL no flip-flop under %s" % args.target)
        sys.exit(1)

    rows.sort(key=lambda row: (-row[0], -row[1], row[2]))
    worst_loop = max(rows, key=lambda row: row[0])
    worst_any = max(rows, key=lambda row: row[1])
    print("%d flip-flops under %s" % (len(rows), args.target))
    if worst_loop[0] < 0:
        print("FAIL no path from a flip-flop under %s" % source_prefix)
        sys.exit(1)
    print("deepest loop from %s: %d LUT levels, %s -> %s" % (source_prefix, worst_loop[0], worst_loop[3], worst_loop[2]))
    print("deepest path from any start: %d LUT levels, %s -> %s" % (worst_any[1], worst_any[4], worst_any[2]))
    for loop_levels, any_levels, full, loop_start, any_start, net in rows[:args.top_bits]:
        print("  %2d loop  %2d any  %s  (loop from %s, any from %s)" % (loop_levels, any_levels, full, loop_start, any_start))
    if args.trace:
        net = worst_loop[5]
        print("deepest loop, from its end:")
        while net in upstream_of:
            upstream, cell = upstream_of[net]
            print("  %-60s %s" % (cell, names.get(net, "")))
            net = upstream
        print("  %s" % names.get(net, net))


if __name__ == "__main__":
    main()
