#!/usr/bin/env python3
# =============================================================================
# cell_classes.py : placed cells, area and power by class
# =============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

# Each placed standard cell takes the first class whose rule it meets:
#
#   complemented registers  a register whose instance name matches --complemented
#   registers               SDFH, SDFL, DFF, DHL and DLL cells
#   inverters after a QN    an INV or CKINV whose input net a register's QN drives
#   hold cells, lane inputs a buffer or inverter met on the walk from an rx_dataN
#                           bit to the first register or gate, other than the
#                           port buffer
#   hold cells, elsewhere   a buffer named holdN, the name that hold repair gives
#   port buffers            a buffer named inputN or outputN, from buffer_ports
#   clock tree cells        a buffer or inverter reached from a clock port
#                           through buffers, inverters and clock gates; the
#                           ports are those found by walking back from every
#                           register and clock gate CLK pin (this takes in the
#                           *_root buffers, clkbuf_*, clkload* and the clones)
#   clock gates             ICG cells
#   tie cells               TIEHI and TIELO
#   other logic             every other kit cell
#
# Fill, tap and decap cells and the macros are listed apart and stay out of
# the totals, as they stay out of sign-off's placed count.

CLASSES = [
    "complemented registers",
    "registers",
    "inverters fed by a register QN",
    "hold cells, lane inputs",
    "hold cells, elsewhere",
    "port buffers",
    "clock tree cells",
    "clock gates",
    "tie cells",
    "other logic",
]

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
LANE_PORT = re.compile(r"^rx_data(\d+)\[\d+\]$")

REGISTER_DATA_PINS = {"D", "SI", "SE"}
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# Sign-off counts a placed cell once and sums LEF areas, so counts must agree
# exactly and areas to well under the smallest cell (0.044 um2). Power is
# summed from the same instance table, so only rounding may differ.
AREA_TOLERANCE_UM2 = 0.01
POWER_TOLERANCE_MW = 0.001


class InputError(Exception):
    pass


def base_name(master):
    return master.split("_ASAP7_")[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# -----------------------------------------------------------------------------
# Kit LEFs
# -----------------------------------------------------------------------------
def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "area": None, "outputs": set(), "pins": set()}
                cells[words[1]] = macro
                name = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    return cells


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")

    with handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                word = text.split(None, 1)[0]
                if word in ("COMPONENTS", "PINS", "NETS"):
                    section = word
                    statement = []
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            if section == "NETS" and statement and statement[-1] is None:
                if text.endswith(";"):
                    statement = []
                continue
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            else:
                continue
            whole = " ".join(statement)

            if section == "COMPONENTS":
                if not whole.endswith(";"):
                    continue
                words = whole.split()
                components[unescape(words[1])] = words[2]
                statement = []
            elif section == "PINS":
                if not whole.endswith(";"):
                    continue
                words = whole.split()
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                ports[unescape(words[1])] = direction
                statement = []
            else:
                cut = len(whole)
                for mark in (" + ", ";"):
                    position = whole.find(mark)
                    if position >= 0:
                        cut = min(cut, position)
                if cut == len(whole):
                    continue
                name = unescape(whole.split()[1])
                nets[name] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(whole[:cut])]
                statement = [] if whole.rstrip().endswith(";") else [None]

    if section is not None:
        raise InputError(f"DEF {path} ends inside its {section} section")
    if not components or not nets:
        raise InputError(f"DEF {path} has no COMPONENTS or no NETS")
    return components, ports, nets


# -----------------------------------------------------------------------------
# Sign-off figures and instance power
# -----------------------------------------------------------------------------
def read_figures(folder, names):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path} holds no figures table")
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    power = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None) or []
        missing = [column for column in ["instance", "cell"] + POWER_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path} lacks the columns {', '.join(missing)}")
        index = {column: header.index(column) for column in header}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path} line {number} has {len(row)} fields, the header {len(header)}")
            try:
                values = [float(row[index[column]]) for column in POWER_COLUMNS]
            except ValueError:
                raise InputError(f"{path} line {number} holds a value that is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path} line {number} holds a value that is not finite")
            power[row[index["instance"]]] = (row[index["cell"]], values)
    if not power:
        raise InputError(f"{path} has no rows")
    return power


# -----------------------------------------------------------------------------
# Netlist graph
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, components, ports, nets, cells):
        self.master = components
        self.kind = {}
        unknown = sorted({master for master in components.values() if master not in cells})
        if unknown:
            raise InputError(f"no LEF for the masters {', '.join(unknown[:5])}")
        unsized = sorted({master for master in components.values() if cells[master]["area"] is None})
        if unsized:
            raise InputError(f"no SIZE in the LEF of {', '.join(unsized[:5])}")
        for name, master in components.items():
            self.kind[name] = self.kind_of(master, cells[master])
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if ports.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise InputError(f"net {net} connects {inst}, which is no component")
                self.pin_net[(inst, pin)] = net
                if pin in cells[components[inst]]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    @staticmethod
    def kind_of(master, view):
        base = base_name(master)
        if view["class"] == "BLOCK":
            return "macro"
        for kind, pattern in (("physical", PHYSICAL), ("register", REGISTER), ("gate", CLOCK_GATE),
                              ("buffer", BUFFER), ("inverter", INVERTER), ("tie", TIE)):
            if pattern.match(base):
                return kind
        return "logic"

    def output_net(self, inst):
        for pin in self.cells[self.master[inst]]["outputs"]:
            net = self.pin_net.get((inst, pin))
            if net:
                return net
        return None

    def input_nets(self, inst):
        view = self.cells[self.master[inst]]
        for pin in view["pins"] - view["outputs"]:
            net = self.pin_net.get((inst, pin))
            if net:
                yield pin, net

    def clock_source(self, net, memo):
        """Clock port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        source = None
        while net is not None:
            if net in memo:
                source = memo[net]
                break
            path.append(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst == "PIN":
                source = pin
                break
            kind = self.kind.get(inst)
            if kind in ("buffer", "inverter"):
                net = next((n for p, n in self.input_nets(inst)), None)
            elif kind == "gate":
                net = self.pin_net.get((inst, "CLK"))
            else:
                break
        for step in path:
            memo[step] = source
        return source


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
def classify(netlist, complemented):
    kind = netlist.kind
    assigned = {}

    for inst, what in kind.items():
        if what == "register":
            assigned[inst] = "complemented registers" if complemented.search(inst) else "registers"

    for inst, what in kind.items():
        if what != "inverter":
            continue
        net = next((n for p, n in netlist.input_nets(inst)), None)
        driver, pin = netlist.driver.get(net, (None, None))
        if driver != "PIN" and kind.get(driver) == "register" and pin == "QN":
            assigned[inst] = "inverters fed by a register QN"

    # Inverters that repair has parted from their QN by buffers stay in their
    # own class and are only counted here
    behind_buffers = 0
    for inst, what in kind.items():
        if what != "inverter" or inst in assigned:
            continue
        driver, pin = inst, None
        while True:
            net = next((n for p, n in netlist.input_nets(driver)), None)
            driver, pin = netlist.driver.get(net, (None, None))
            if driver == "PIN" or kind.get(driver) != "buffer":
                break
        behind_buffers += driver != "PIN" and kind.get(driver) == "register" and pin == "QN"

    # Lane inputs: from each rx_dataN bit through buffers and inverters. Hold
    # repair can put its cell on the port net ahead of the port buffer, so
    # the port buffer is told by its name, not by its place on the walk.
    lane_of = {}
    bits = 0
    bits_to_register = 0
    bits_with_port_buffer = 0
    for net, (inst, port) in netlist.driver.items():
        if inst != "PIN" or not LANE_PORT.match(port):
            continue
        bits += 1
        lane = int(LANE_PORT.match(port).group(1))
        frontier = [net]
        reached = set()
        port_buffer = False
        while frontier:
            current = frontier.pop()
            for sink, pin in netlist.sinks[current]:
                what = kind.get(sink)
                if what in ("buffer", "inverter") and sink not in assigned:
                    if PORT_BUFFER_NAME.match(sink):
                        port_buffer = True
                    else:
                        lane_of[sink] = lane
                    out = netlist.output_net(sink)
                    if out:
                        frontier.append(out)
                else:
                    reached.add(what)
        bits_to_register += reached == {"register"}
        bits_with_port_buffer += port_buffer
    for inst in lane_of:
        assigned[inst] = "hold cells, lane inputs"

    for inst, what in kind.items():
        if inst in assigned or what not in ("buffer", "inverter"):
            continue
        if HOLD_NAME.match(inst):
            assigned[inst] = "hold cells, elsewhere"
        elif PORT_BUFFER_NAME.match(inst):
            assigned[inst] = "port buffers"

    # Clock ports, found from the clock pins of registers and clock gates
    memo = {}
    clock_ports = set()
    for inst, what in kind.items():
        if what in ("register", "gate"):
            source = netlist.clock_source(netlist.pin_net.get((inst, "CLK")), memo)
            if source:
                clock_ports.add(source)
    frontier = [net for net, (inst, pin) in netlist.driver.items() if inst == "PIN" and pin in clock_ports]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for sink, pin in netlist.sinks[net]:
            what = kind.get(sink)
            if what == "gate" and pin != "CLK":
                continue
            if what in ("buffer", "inverter", "gate"):
                if what == "gate":
                    assigned.setdefault(sink, "clock gates")
                else:
                    assigned.setdefault(sink, "clock tree cells")
                out = netlist.output_net(sink)
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)

    for inst, what in kind.items():
        if inst in assigned or what in ("physical", "macro"):
            continue
        if what == "gate":
            assigned[inst] = "clock gates"
        elif what == "tie":
            assigned[inst] = "tie cells"
        elif what in ("buffer", "inverter", "logic"):
            assigned[inst] = "other logic"

    lanes = {"bits": bits, "bits_to_register": bits_to_register,
             "bits_with_port_buffer": bits_with_port_buffer, "lane_of": lane_of,
             "inverters_behind_buffers": behind_buffers}
    return assigned, lanes, sorted(clock_ports), memo


# -----------------------------------------------------------------------------
# Hold cells by clock domain
# -----------------------------------------------------------------------------
def hold_domains(netlist, assigned, clock_ports, memo):
    """Clock domain of each hold cell: the one domain that launches into it and
    captures after it, or "mixed"."""
    kind = netlist.kind
    bit = {port: 1 << index for index, port in enumerate(clock_ports)}
    port_bit = {}
    for port in set(pin for inst, pin in netlist.driver.values() if inst == "PIN"):
        lane = LANE_PORT.match(port)
        if lane and f"rx_clk{lane.group(1)}" in bit:
            port_bit[port] = bit[f"rx_clk{lane.group(1)}"]
    mixed = 1 << len(clock_ports)

    def clock_bit(inst, pin):
        source = netlist.clock_source(netlist.pin_net.get((inst, pin)), memo)
        return bit.get(source, mixed)

    def macro_clock_pin(inst, pin):
        clocks = [p for p in netlist.cells[netlist.master[inst]]["pins"] if "clk" in p]
        for clock in clocks:
            if clock[0] == pin[0] and clock != "clk":
                return clock
        return clocks[0] if clocks else None

    launch = {}

    def launch_of(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in launch:
                stack.pop()
                continue
            inst, pin = netlist.driver.get(net, (None, None))
            if inst is None:
                launch[net] = 0
            elif inst == "PIN":
                launch[net] = port_bit.get(pin, mixed) if pin not in bit else 0
            elif kind[inst] == "register":
                launch[net] = clock_bit(inst, "CLK")
            elif kind[inst] == "macro":
                clock = macro_clock_pin(inst, pin)
                launch[net] = clock_bit(inst, clock) if clock else mixed
            elif kind[inst] in ("tie", "gate"):
                launch[net] = 0
            else:
                inputs = [n for p, n in netlist.input_nets(inst)]
                pending = [n for n in inputs if n not in launch]
                if pending:
                    stack.extend(pending)
                    if len(stack) > 4 * len(netlist.driver):
                        raise InputError("combinational loop met while tracing launch domains")
                    continue
                value = 0
                for n in inputs:
                    value |= launch[n]
                launch[net] = value
            stack.pop()
        return launch[start]

    capture = {}

    def capture_of(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in capture:
                stack.pop()
                continue
            value = 0
            pending = []
            for inst, pin in netlist.sinks[net]:
                if inst == "PIN":
                    value |= mixed
                elif kind[inst] == "register" and pin in REGISTER_DATA_PINS:
                    value |= clock_bit(inst, "CLK")
                elif kind[inst] == "gate" and pin != "CLK":
                    value |= clock_bit(inst, "CLK")
                elif kind[inst] == "macro":
                    clock = macro_clock_pin(inst, pin)
                    value |= clock_bit(inst, clock) if clock else mixed
                elif kind[inst] in ("buffer", "inverter", "logic"):
                    out = netlist.output_net(inst)
                    if out is None:
                        continue
                    if out in capture:
                        value |= capture[out]
                    else:
                        pending.append(out)
            if pending:
                stack.extend(pending)
                if len(stack) > 4 * len(netlist.driver):
                    raise InputError("combinational loop met while tracing capture domains")
                continue
            capture[net] = value
            stack.pop()
        return capture[start]

    counts = defaultdict(lambda: defaultdict(int))
    for inst, group in assigned.items():
        if not group.startswith("hold cells"):
            continue
        into = next((n for p, n in netlist.input_nets(inst)), None)
        out = netlist.output_net(inst)
        domains = (launch_of(into) if into else 0) | (capture_of(out) if out else 0)
        names = [port for port in clock_ports if domains == bit[port]]
        counts[names[0] if names else "mixed or none"][group] += 1
    return counts


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def rst_table(header, rows, title):
    widths = [max(len(str(row[i])) for row in [header] + rows if row) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    body = [title, "", rule, line(header), rule]
    for row in rows:
        if row is None:
            body.append(rule.replace("=", "-"))
        else:
            body.append(line(row))
    body.append(rule)
    return "\n".join(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--complemented", default=r"(^|\.)cpl_")
    args = parser.parse_args()

    figure_names = ["placed_cells", "cell_area_um2", "power_mw", "macro_power_mw",
                    "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    try:
        complemented = re.compile(args.complemented)
        figures = read_figures(args.signoff, figure_names)
        power = read_power(args.signoff)
        cells = read_lefs(args.lef)
        netlist = Netlist(*read_def(args.def_path), cells)
        assigned, lanes, clock_ports, memo = classify(netlist, complemented)
        domains = hold_domains(netlist, assigned, clock_ports, memo)
    except re.error as error:
        print(f"FAIL  --complemented is no regular expression: {error}")
        print("CELL CLASSES: FAIL")
        return 1
    except InputError as error:
        print(f"FAIL  {error}")
        print("CELL CLASSES: FAIL")
        return 1

    failures = []

    # Sums by class
    count = defaultdict(int)
    area = defaultdict(float)
    watts = defaultdict(lambda: [0.0] * len(POWER_COLUMNS))
    no_power = []
    wrong_cell = []
    for inst, master in netlist.master.items():
        what = netlist.kind[inst]
        group = {"physical": "fill, tap and decap", "macro": "macros"}.get(what) or assigned.get(inst)
        if group is None:
            failures.append(f"{inst} ({master}) falls in no class")
            continue
        count[group] += 1
        area[group] += cells[master]["area"]
        row = power.get(inst)
        if row is None:
            no_power.append(inst)
            continue
        if row[0] != master:
            wrong_cell.append(inst)
        for index, value in enumerate(row[1]):
            watts[group][index] += value
    if no_power:
        failures.append(f"{len(no_power)} placed cells have no row in instances.tsv (first {no_power[0]})")
    if wrong_cell:
        failures.append(f"{len(wrong_cell)} rows of instances.tsv name another cell than the DEF (first {wrong_cell[0]})")
    extra = len(set(power) - set(netlist.master))
    if extra:
        failures.append(f"{extra} rows of instances.tsv name no component of the DEF")

    rows = []
    total_count = 0
    total_area = 0.0
    total_watts = [0.0] * len(POWER_COLUMNS)
    for group in CLASSES:
        rows.append([group, f"{count[group]:,}", f"{area[group]:.2f}"] + [f"{1e3 * w:.3f}" for w in watts[group]])
        total_count += count[group]
        total_area += area[group]
        total_watts = [a + b for a, b in zip(total_watts, watts[group])]
    rows.append(None)
    rows.append(["total", f"{total_count:,}", f"{total_area:.2f}"] + [f"{1e3 * w:.3f}" for w in total_watts])
    rows.append(None)
    for group in ("fill, tap and decap", "macros"):
        rows.append([f"{group} (not counted)", f"{count[group]:,}", f"{area[group]:.2f}"]
                    + [f"{1e3 * w:.3f}" for w in watts[group]])
    header = ["class", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW"]
    print(rst_table(header, rows, f"Cells by class of {args.def_path} (power from {args.signoff})"))
    print()

    # Hold cells by clock domain
    hold_rows = []
    for domain in clock_ports + ["mixed or none"]:
        lane = domains[domain]["hold cells, lane inputs"]
        other = domains[domain]["hold cells, elsewhere"]
        if domain in clock_ports or lane or other:
            hold_rows.append([domain, f"{lane:,}", f"{other:,}", f"{lane + other:,}"])
    lane_total = count["hold cells, lane inputs"]
    other_total = count["hold cells, elsewhere"]
    hold_rows.append(None)
    hold_rows.append(["total", f"{lane_total:,}", f"{other_total:,}", f"{lane_total + other_total:,}"])
    print(rst_table(["domain", "lane inputs", "elsewhere", "hold cells"], hold_rows,
                    "Hold cells by the clock domain that launches into them and captures after them"))
    print()

    unnamed = sum(1 for inst in lanes["lane_of"] if not HOLD_NAME.match(inst))
    print(f"INFO  lane input bits {lanes['bits']}: {lanes['bits_to_register']} reach only registers, "
          f"{lanes['bits_with_port_buffer']} pass a port buffer, {unnamed} hold cells on them not named holdN")
    print(f"INFO  inverters fed by a register QN through buffers only (counted in their own class) "
          f"{lanes['inverters_behind_buffers']:,}")
    print(f"INFO  complemented registers match '{args.complemented}'")
    print(f"INFO  clock ports {' '.join(clock_ports)}")

    # Cross-checks against sign-off
    macro_rows = [row for inst, row in power.items() if netlist.kind.get(inst) == "macro"]
    macro_watts = [sum(row[1][i] for row in macro_rows) for i in range(len(POWER_COLUMNS))]
    checks = [
        ("placed cells", total_count, figures["placed_cells"], 0, "{:,.0f}"),
        ("cell area um2", total_area, figures["cell_area_um2"], AREA_TOLERANCE_UM2, "{:,.2f}"),
        ("power mW (power_mw - macro_power_mw)", 1e3 * total_watts[3],
         figures["power_mw"] - figures["macro_power_mw"], POWER_TOLERANCE_MW, "{:,.3f}"),
        ("internal mW (less macro rows)", 1e3 * total_watts[0],
         figures["internal_power_mw"] - 1e3 * macro_watts[0], POWER_TOLERANCE_MW, "{:,.3f}"),
        ("switching mW (less macro rows)", 1e3 * total_watts[1],
         figures["switching_power_mw"] - 1e3 * macro_watts[1], POWER_TOLERANCE_MW, "{:,.3f}"),
        ("leakage mW (less macro rows)", 1e3 * total_watts[2],
         figures["leakage_power_mw"] - 1e3 * macro_watts[2], POWER_TOLERANCE_MW, "{:,.3f}"),
    ]
    for name, here, there, tolerance, style in checks:
        if abs(here - there) > tolerance:
            failures.append(f"{name} {style.format(here)} here, {style.format(there)} in report.json "
                            f"(tolerance {tolerance:g})")
        else:
            print(f"PASS  {name} {style.format(here)} here, {style.format(there)} in report.json")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"CELL CLASSES: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
