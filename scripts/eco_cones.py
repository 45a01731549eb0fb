#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : fan-in cones of changed registers, as Tcl
# =============================================================================
"""Finds the registers of a synthesized netlist whose names match the given
patterns and writes the logic that drives their D pins as Tcl data. A cone
ends at register outputs, ports and macros. Tie cells are copied with the
gates. The layout stage maps each end to the routed database by register
name, since gate and net names differ from one synthesis to the next."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

REGISTER = re.compile(r"^(DFF|SDF)")
FORBIDDEN = re.compile(r"^(DHL|DLL|ICG)")
TIE = re.compile(r"^TIE")
# Buffers of synthesis are left out of the copy: the layout has buffered
# every net for its own wires already, and repair buffers the new ones
BUFFER = re.compile(r"^BUF")
SIBLINGS = 8


class ConeError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


def bus_bits(pin, net):
    """A macro's bus pin takes a concatenation, most significant bit first."""
    if not net.startswith("{"):
        return {pin: net_name(net)}
    nets = [net_name(part) for part in net.strip("{} ").split(",")]
    return {f"{pin}[{len(nets) - 1 - index}]": name for index, name in enumerate(nets)}


def base_name(instance):
    """Register name without the suffix that synthesis adds ($_SDFF_PP0_)."""
    return instance.split("$", 1)[0]


def pattern_regex(pattern):
    """'*' is the only wildcard, so brackets of bus bits stay literal."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if "{" in text or "}" in text:
        raise ConeError(f"name {text} holds a brace")
    return "{" + text + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Netlist:
    def __init__(self, text, directions):
        self.inputs = set()
        for match in PORT.finditer(text):
            if match[1] != "input":
                continue
            if match[2] is None:
                self.inputs.add(match[4])
            else:
                low, high = sorted((int(match[2]), int(match[3])))
                self.inputs.update(f"{match[4]}[{bit}]" for bit in range(low, high + 1))
        self.master = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name = match[1], net_name(match[2])
            if master in KEYWORDS:
                continue
            if master not in directions:
                raise ConeError(f"{name}: no LEF gives the pins of {master}")
            pins = {}
            for pin, net in CONNECTION.findall(match[3]):
                pins.update(bus_bits(pin, net))
            self.master[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ConeError(f"{name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ConeError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.alias = {}
        if not self.master:
            raise ConeError("no cell instances found")

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_input(self, name, pin):
        return self.directions[self.master[name]][pin] == "INPUT"

    def cone(self, net, cells, sources):
        """Gates behind a net, gathered into cells, and the ends where the
        cone stops, gathered into sources."""
        stack = [net]
        while stack:
            net = stack.pop()
            if net in sources:
                continue
            if net not in self.driver:
                if net not in self.inputs:
                    raise ConeError(f"net {net} has no driver")
                sources[net] = ("port", net)
                continue
            name, pin = self.driver[net]
            if name in cells:
                continue
            master = self.master[name]
            if REGISTER.match(master):
                sources[net] = ("register", base_name(name), pin)
            elif FORBIDDEN.match(master):
                raise ConeError(f"the cone reaches {name} ({master})")
            elif master.startswith("fake"):
                sources[net] = ("macro", name, pin)
            elif BUFFER.match(master):
                self.alias[net] = self.pins[name]["A"]
                stack.append(self.alias[net])
            else:
                cells[name] = master
                if TIE.match(master):
                    continue
                for input_pin, input_net in self.pins[name].items():
                    if self.is_input(name, input_pin):
                        stack.append(input_net)


def common_prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register names, '*' the only wildcard")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as file:
            text = file.read()
        netlist = Netlist(text, read_directions(args.lef))

        targets = []
        for pattern in args.register:
            regex = pattern_regex(pattern)
            found = sorted(name for name, master in netlist.master.items()
                           if REGISTER.match(master) and regex.match(base_name(name)))
            if not found:
                raise ConeError(f"no register matches {pattern}")
            targets += found

        cells = {}
        sources = {}
        for name in targets:
            netlist.cone(netlist.pins[name]["D"], cells, sources)
    except (OSError, ConeError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    clock_loads = {}
    for name, master in netlist.master.items():
        if REGISTER.match(master) and "CLK" in netlist.pins[name]:
            clock_loads.setdefault(netlist.pins[name]["CLK"], []).append(base_name(name))

    with open(args.output, "w") as out:
        out.write(f"# generated-by: scripts/eco_cones.py from {args.netlist}\n\n")
        out.write("# register, cell, D, CLK and QN net, registers on the same clock net\n")
        out.write("set cone_registers {\n")
        for name in targets:
            pins = netlist.pins[name]
            base = base_name(name)
            siblings = sorted((other for other in clock_loads[pins["CLK"]] if other != base),
                              key=lambda other: (-common_prefix(base, other), other))[:SIBLINGS]
            nets = [netlist.resolve(pins["D"]), pins["CLK"], pins["QN"]]
            out.write(f"  {{{tcl_list([base, name, netlist.master[name], *nets])} "
                      f"{{{tcl_list(siblings)}}}}}\n")
        out.write("}\n\n")
        out.write("# cone gates: original name, cell, pins and nets\n")
        out.write("set cone_cells {\n")
        for name in sorted(cells):
            connections = [word for pin, net in sorted(netlist.pins[name].items())
                           for word in (pin, netlist.resolve(net))]
            out.write(f"  {{{tcl_list([name, cells[name]])} {{{tcl_list(connections)}}}}}\n")
        out.write("}\n\n")
        out.write("# cone ends: net, kind, name and pin\n")
        out.write("set cone_sources {\n")
        for net in sorted(sources):
            out.write(f"  {{{tcl_list([net, *sources[net]])}}}\n")
        out.write("}\n")

    kinds = Counter(kind for kind, *rest in sources.values())
    print(f"eco_cones: {len(targets)} registers, {len(cells)} gates, "
          + ", ".join(f"{count} {kind} ends" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
