#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LPF = os.path.join(ROOT, "constraints", "rfi_top.lpf")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5}
IO_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}
LEFT_RIGHT = {2, 3, 6, 7}

# PLAN
# (port, pin, bank, direction, io_type, function, group)
# function: None for a plain I/O, otherwise the exact database function.
LVDS_IN = "LVDS DIFFRESISTOR=100"
PLAN = [
    ("adc_clk",         "H2",  6, "in",  LVDS_IN, "PCLKT6_0", "ADC clock"),
    ("adc_frame",       "L2",  6, "in",  LVDS_IN, None, "ADC frame"),
    ("adc_data_h[0]",   "P4",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_h[1]",   "P6",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_h[2]",   "R4",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_h[3]",   "R6",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_h[4]",   "V4",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_h[5]",   "U6",  6, "in",  LVDS_IN, None, "ADC H data"),
    ("adc_data_v[0]",   "W4",  6, "in",  LVDS_IN, None, "ADC V data"),
    ("adc_data_v[1]",   "W5",  6, "in",  LVDS_IN, None, "ADC V data"),
    ("adc_data_v[2]",   "T3",  6, "in",  LVDS_IN, None, "ADC V data"),
    ("adc_data_v[3]",   "R3",  6, "in",  LVDS_IN, None, "ADC V data"),
    ("adc_data_v[4]",   "P2",  6, "in",  LVDS_IN, None, "ADC V data"),
    ("adc_data_v[5]",   "T2",  6, "in",  LVDS_IN, None, "ADC V data"),

    ("spw_nom_dout",    "D23", 2, "out", "LVDS", None, "nominal link"),
    ("spw_nom_sout",    "D25", 2, "out", "LVDS", None, "nominal link"),
    ("spw_nom_din",     "F25", 2, "in",  LVDS_IN, None, "nominal link"),
    ("spw_nom_sin",     "E23", 2, "in",  LVDS_IN, None, "nominal link"),

    ("spw_red_dout",    "P23", 3, "out", "LVDS", None, "redundant link"),
    ("spw_red_sout",    "R23", 3, "out", "LVDS", None, "redundant link"),
    ("spw_red_din",     "V23", 3, "in",  LVDS_IN, None, "redundant link"),
    ("spw_red_sin",     "U21", 3, "in",  LVDS_IN, None, "redundant link"),

    ("osc25",           "A24", 1, "in",  "LVCMOS33", "URC_GPLL1T_IN", "oscillator"),

    ("adc_spi_sclk",    "B4",  0, "out", "LVCMOS33", None, "ADC SPI and control"),
    ("adc_spi_mosi",    "A4",  0, "out", "LVCMOS33", None, "ADC SPI and control"),
    ("adc_spi_miso",    "D5",  0, "in",  "LVCMOS33", None, "ADC SPI and control"),
    ("adc_spi_cs_n",    "C5",  0, "out", "LVCMOS33", None, "ADC SPI and control"),
    ("adc_reset",       "E6",  0, "out", "LVCMOS33", None, "ADC SPI and control"),
    ("adc_powerdown",   "D6",  0, "out", "LVCMOS33", None, "ADC SPI and control"),

    ("hk_spi_sclk",     "B13", 1, "out", "LVCMOS33", None, "housekeeping SPI"),
    ("hk_spi_mosi",     "B14", 1, "out", "LVCMOS33", None, "housekeeping SPI"),
    ("hk_spi_miso",     "A14", 1, "in",  "LVCMOS33", None, "housekeeping SPI"),
    ("hk_spi_cs_n",     "A15", 1, "out", "LVCMOS33", None, "housekeeping SPI"),

    ("status[0]",       "D16", 1, "out", "LVCMOS33", None, "status"),
    ("status[1]",       "E16", 1, "out", "LVCMOS33", None, "status"),
    ("status[2]",       "B16", 1, "out", "LVCMOS33", None, "status"),
    ("status[3]",       "C16", 1, "out", "LVCMOS33", None, "status"),

    ("ext_reset_n",     "AA22", 4, "in",  "LVCMOS33", None, "board discretes"),
    ("wdog_kick",       "AA23", 4, "out", "LVCMOS33", None, "board discretes"),
    ("reboot_request",  "AB24", 4, "out", "LVCMOS33", None, "board discretes"),
    ("image_fallback",  "AA24", 4, "out", "LVCMOS33", None, "board discretes"),
]

# CLOCKS
# (kind, name, MHz); PORT clocks enter at a pin, NET clocks are internal.
# The receive clocks are set by their shortest phase of 8.4 ns, not by their
# 50 MHz rate, because nextpnr times their half-period paths against half the
# period (external interface timing note, SpaceWire inputs).
CLOCKS = [
    ("PORT", "adc_clk", 96),
    ("PORT", "osc25", 25),
    ("NET", "dsp96_clk", 96),
    ("NET", "dsp72_clk", 72),
    ("NET", "tx100_clk", 100),
    ("NET", "links.nominal.rx_clk", 59.6),
    ("NET", "links.redundant.rx_clk", 59.6),
]


def database_root():
    for root in (os.environ.get("TRELLIS_DB"), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        if root and os.path.isfile(os.path.join(root, "ECP5", DEVICE, "iodb.json")):
            return root
    sys.exit("pins: Trellis database not found (set TRELLIS_DB)")


def load_pins():
    path = os.path.join(database_root(), "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = dict(meta.get(key, {}))
        info.update(pin=pin, row=loc["row"], col=loc["col"], pio=loc["pio"])
        pins[pin] = info
        by_site[key] = pin
    return pins, by_site


def partner(info, by_site):
    other = {"A": "B", "C": "D"}.get(info["pio"])
    if other is None:
        return None
    return by_site.get((info["row"], info["col"], other))


def check_port(pins, by_site, port, pin, bank, direction, io_type, function, claim):
    errors = []
    if pin not in pins:
        return ["%s: pin %s is not a %s %s pin" % (port, pin, DEVICE, PACKAGE)]
    info = pins[pin]
    standard = io_type.split()[0]
    if info.get("bank") != bank:
        errors.append("%s: %s is in bank %s, plan says %d" % (port, pin, info.get("bank"), bank))
    if info.get("function") != function:
        errors.append("%s: %s has function %r, plan says %r" % (port, pin, info.get("function"), function))
    if IO_VCCIO.get(standard) != BANK_VCCIO.get(info.get("bank")):
        errors.append("%s: %s needs VCCIO %s V, bank %s is %s V" %
                      (port, standard, IO_VCCIO.get(standard), info.get("bank"), BANK_VCCIO.get(info.get("bank"))))
    errors += claim(pin, port)
    if standard == "LVDS":
        if info["pio"] not in ("A", "C"):
            errors.append("%s: LVDS on %s, which is not a true pin (PIO %s)" % (port, pin, info["pio"]))
        if info.get("bank") not in LEFT_RIGHT:
            errors.append("%s: LVDS on bank %s, not a left or right bank" % (port, info.get("bank")))
        if direction == "out" and info["pio"] != "A":
            errors.append("%s: LVDS output on %s, not an A/B pair" % (port, pin))
        complement = partner(info, by_site)
        if complement is None:
            errors.append("%s: %s has no complement pin in the package" % (port, pin))
        else:
            expected = function.replace("T", "C", 1) if function else None
            if pins[complement].get("function") != expected:
                errors.append("%s: complement %s has function %s" %
                              (port, complement, pins[complement]["function"]))
            errors += claim(complement, port + " (complement)")
    if "DIFFRESISTOR" in io_type and info.get("bank") not in LEFT_RIGHT:
        errors.append("%s: DIFFRESISTOR needs a left or right bank" % port)
    return errors


def claimer():
    used = {}

    def claim(pin, port):
        if pin in used:
            return ["%s: pin %s already used by %s" % (port, pin, used[pin])]
        used[pin] = port
        return []
    return claim


def check_plan(pins, by_site):
    errors = []
    claim = claimer()
    for port, pin, bank, direction, io_type, function, _ in PLAN:
        errors += check_port(pins, by_site, port, pin, bank, direction, io_type, function, claim)
    return errors


def render_lpf(pins):
    lines = ["# Generated by flow/pins.py from the plan in that file and the Trellis database; do not edit.", ""]
    lines.append("# BANKS")
    for bank in sorted(BANK_VCCIO):
        lines.append("BANK %d VCCIO %.1f V;" % (bank, BANK_VCCIO[bank]))
    lines.append("")
    lines.append("# CLOCKS")
    for kind, name, mhz in CLOCKS:
        lines.append('FREQUENCY %s "%s" %g MHZ;' % (kind, name, mhz))
    group = None
    for port, pin, bank, direction, io_type, function, title in PLAN:
        if title != group:
            lines += ["", "# " + title.upper()]
            group = title
        lines.append('LOCATE COMP "%s" SITE "%s";' % (port, pin))
        lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (port, io_type))
    return "\n".join(lines) + "\n"


def parse_lpf(text):
    locate, iobuf, freq, banks = {}, {}, {}, {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise ValueError("line %d: no semicolon: %s" % (number, raw))
        words = line[:-1].split()
        if words[0] == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            locate[words[2].strip('"')] = words[4].strip('"')
        elif words[0] == "IOBUF" and words[1] == "PORT":
            iobuf[words[2].strip('"')] = " ".join(words[3:])
        elif words[0] == "FREQUENCY" and words[1] in ("PORT", "NET") and len(words) == 5:
            freq[(words[1], words[2].strip('"'))] = float(words[3])
        elif words[0] == "BANK" and words[2] == "VCCIO":
            banks[int(words[1])] = float(words[3])
        elif words[0] == "BLOCK":
            pass
        else:
            raise ValueError("line %d: not understood: %s" % (number, raw))
    return locate, iobuf, freq, banks


def netlist_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("%s: expected exactly one top module" % path)
    ports = {}
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not name.endswith("]"):
            names = [name]
        else:
            names = ["%s[%d]" % (name, i) for i in range(width)]
        for bit in names:
            ports[bit] = {"input": "in", "output": "out"}.get(port["direction"], port["direction"])
    return ports


def check_lpf(pins, by_site, netlist, lpf=LPF):
    errors = check_plan(pins, by_site)
    with open(lpf) as handle:
        text = handle.read()
    if text != render_lpf(pins):
        errors.append("%s differs from the plan (run flow/pins.py generate)" % lpf)
    try:
        locate, iobuf, freq, banks = parse_lpf(text)
    except ValueError as error:
        return errors + ["lpf " + str(error)]

    plan = {p[0]: p for p in PLAN}
    claim = claimer()
    for port, pin in locate.items():
        if port not in plan:
            errors.append("lpf: %s is not in the plan" % port)
            continue
        if port not in iobuf:
            errors.append("lpf: %s has no IOBUF" % port)
            continue
        io_type = iobuf[port].replace("IO_TYPE=", "")
        _, _, bank, direction, _, function, _ = plan[port]
        errors += ["lpf: " + e for e in
                   check_port(pins, by_site, port, pin, bank, direction, io_type, function, claim)]
        if pin in pins and banks.get(pins[pin].get("bank")) != IO_VCCIO.get(io_type.split()[0]):
            errors.append("lpf: %s is %s in bank %s at %s V" %
                          (port, io_type.split()[0], pins[pin].get("bank"), banks.get(pins[pin].get("bank"))))
    for port in plan:
        if port not in locate:
            errors.append("lpf: %s has no LOCATE" % port)
    for bank, volts in BANK_VCCIO.items():
        if banks.get(bank) != volts:
            errors.append("lpf: bank %d VCCIO %s, plan says %.1f" % (bank, banks.get(bank), volts))
    for kind, name, mhz in CLOCKS:
        if freq.get((kind, name)) != mhz:
            errors.append("lpf: FREQUENCY %s %s missing or not %g MHz" % (kind, name, mhz))

    if netlist:
        ports = netlist_ports(netlist)
        for port, direction in ports.items():
            if port not in locate:
                errors.append("netlist: port %s is unconstrained" % port)
            elif direction != plan[port][3]:
                errors.append("netlist: port %s is %s, plan says %s" % (port, direction, plan[port][3]))
        for port in locate:
            if port not in ports:
                errors.append("netlist: %s is constrained but is no port of the top" % port)
        nets = netlist_nets(netlist)
        for kind, name, _ in CLOCKS:
            if kind == "PORT" and name not in ports:
                errors.append("netlist: clock port %s not found" % name)
            if kind == "NET" and name not in nets:
                errors.append("netlist: clock net %s not found" % name)
    return errors


def netlist_nets(path):
    with open(path) as handle:
        netlist = json.load(handle)
    names = set()
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top"):
            names.update(module["netnames"].keys())
    return names


def print_tables(pins):
    for port, pin, bank, direction, io_type, function, title in PLAN:
        info = pins[pin]
        complement = ""
        if io_type.startswith("LVDS"):
            _, by_site = load_pins()
            complement = partner(info, by_site)
        print("   * - ``%s``\n     - %s\n     - %s\n     - %d\n     - %s\n     - %s\n     - %s" %
              (port, pin, complement or "", bank, direction, io_type.replace(" DIFFRESISTOR=100", ", 100 ohm"),
               function or ""))


def main():
    parser = argparse.ArgumentParser(description="Pin and bank plan of rfi_top against the Trellis database")
    parser.add_argument("action", choices=["generate", "check", "table"])
    parser.add_argument("--json", help="synthesized netlist whose top ports are checked")
    parser.add_argument("--lpf", default=LPF, help="constraint file to check")
    args = parser.parse_args()
    pins, by_site = load_pins()

    if args.action == "generate":
        errors = check_plan(pins, by_site)
        if errors:
            print("\n".join(errors))
            sys.exit("pins: plan has %d errors, LPF not written" % len(errors))
        with open(LPF, "w") as handle:
            handle.write(render_lpf(pins))
        print("pins: wrote %s (%d ports)" % (LPF, len(PLAN)))
    elif args.action == "table":
        print_tables(pins)
    else:
        errors = check_lpf(pins, by_site, args.json, args.lpf)
        for error in errors:
            print("FAIL " + error)
        checked = len(PLAN) + len(CLOCKS) + len(BANK_VCCIO)
        print("pins: %d ports, %d clocks, %d banks checked%s, %d errors" %
              (len(PLAN), len(CLOCKS), len(BANK_VCCIO), " against " + args.json if args.json else "", len(errors)))
        sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
