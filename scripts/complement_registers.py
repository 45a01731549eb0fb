#!/usr/bin/env python3
# =============================================================================
# complement_registers.py : register polarity against QN-only scan flops
# =============================================================================
"""Lets a register hold the complement of its RTL value where that removes the
inverter behind its QN.

The kit's scan flops have QN only, so synthesis puts an inverter behind every
register whose true value is read. Where the inverters are the only loads of
QN, the register can store the complement instead: its D takes the complement
by swapping the last gate of the D cone for its inverting twin, or by taking
the input of an inverter that drives D, and QN then drives the loads of the
inverters with the true value. Only registers with a synchronous reset value
are changed, since the proof pairs no others.

A complemented register takes a new instance name (cpl_ before its own name),
and the net that its QN drives takes the RTL register's name, so that an
equivalence proof that pairs registers by name pairs it through its output.
Crossing registers and synchronizer stages keep their polarity.
"""

import argparse
import collections
import gzip
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FLOP = re.compile(r"^DFF")
RESET = re.compile(r"\$_SDFF")
INVERTER = re.compile(r"^INVx\d+_")
PREFIX = "cpl_"

# Inverting twins in the released cell set, by family. The xp sizes stay
# barred, so AO32, AO33, AO331, AO332, OA211, AND4, OR4 and the other families
# whose twin exists only in an xp size have none here.
TWIN_FAMILIES = [
    ("BUF", "INV"), ("AND2", "NAND2"), ("AND3", "NAND3"), ("OR2", "NOR2"), ("OR3", "NOR3"),
    ("XOR2", "XNOR2"), ("AO21", "AOI21"), ("AO22", "AOI22"), ("AO211", "AOI211"),
    ("AO221", "AOI221"), ("OA21", "OAI21"), ("OA22", "OAI22"),
]
BARRED = re.compile(r"xp|x1p")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"^  ([A-Za-z0-9_]+) (\\\S+ |[A-Za-z0-9_$]+) \((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\((.*?)\)(?:,|\s*$)", re.S)
WIRE = re.compile(r"^  wire (\[\d+:\d+\] )?(\\\S+ |[A-Za-z0-9_$]+);\n", re.M)


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",") if item.strip()]
    return [text] if text else []


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin.group(1): split_nets(pin.group(2)) for pin in PIN.finditer(body)}
        if not pins:
            sys.exit(f"FAIL  no pins read for {name.strip()}")
        instances[name] = Instance(cell, name, pins, match.span())
    if not instances:
        sys.exit(f"FAIL  no instances read from {path}")
    ports = set()
    header = text[:text.index(";")]
    for match in re.finditer(r"^  (input|output|inout) (?:\[(\d+):(\d+)\] )?([A-Za-z0-9_]+);", text, re.M):
        direction, high, low, port = match.groups()
        if high is None:
            ports.add(port)
        else:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{port}[{bit}]")
    if not ports or "module" not in header:
        sys.exit(f"FAIL  no ports read from {path}")
    return text, instances, ports


def read_cells(libraries):
    """Cell name to its set of pins, for every cell of the Liberty files."""
    cells = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            current = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    current = match.group(1)
                    cells[current] = set()
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match and current:
                    cells[current].add(match.group(1))
    if not cells:
        sys.exit("FAIL  no cells read from the Liberty files")
    return cells


# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------
def plain(name):
    return name.strip().lstrip("\\")


def register_name(instance_name):
    """RTL register bit of a synthesized flop: u_x.count[3]$_DFF_P_ -> u_x.count[3]"""
    return plain(instance_name).split("$", 1)[0]


def pattern_regex(pattern):
    """A crossing entry's name: * is the only wildcard, a bus name means every bit."""
    body = re.escape(pattern).replace(r"\*", ".*")
    return re.compile(rf"^{body}(\[\d+\])*$")


def crossing_patterns(config):
    with open(config, "rb") as stream:
        data = tomllib.load(stream)
    entries = data.get("crossing", [])
    if not entries:
        sys.exit(f"FAIL  no [[crossing]] entries in {config}")
    patterns = []
    for entry in entries:
        for key in ("from", "to"):
            patterns.extend(pattern_regex(name) for name in entry.get(key, []))
    return patterns


def twin_of(cell, cells):
    """Inverting twin of a cell in the released set, with the same pins and Vt."""
    match = re.match(r"^([A-Z]+\d*)x(\d+[a-z0-9]*)_(ASAP7_75t_[A-Z]+)$", cell)
    if not match:
        return None
    family, size, flavour = match.groups()
    for left, right in TWIN_FAMILIES:
        if family in (left, right):
            twin_family = right if family == left else left
            break
    else:
        return None
    options = [name for name in cells
               if re.match(rf"^{twin_family}x\d", name) and name.endswith(flavour) and not BARRED.search(name)]
    if not options:
        return None
    same = f"{twin_family}x{size}_{flavour}"
    if same in options:
        choice = same
    else:
        choice = min(options, key=lambda name: float(re.match(rf"^{twin_family}x(\d+)", name).group(1)))
    return choice if cells[choice] == cells.get(cell) else None


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
def connectivity(instances):
    drivers, loads = {}, collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, nets in instance.pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def macro_pin_clock(instance, pin):
    """Clock net of a macro pin: the regfile's w* pins on wclk, r* on rclk."""
    if "wclk" in instance.pins:
        return instance.pins["wclk" if pin.startswith("w") else "rclk"][0]
    for clock_pin in ("clk", "CLK"):
        if clock_pin in instance.pins:
            return instance.pins[clock_pin][0]
    return None


def clock_roots(instances, drivers, ports):
    """Clock port of every flop and macro, through clock gates and buffers."""
    def root(net):
        seen = set()
        while net not in ports:
            if net in seen or net not in drivers:
                return None
            seen.add(net)
            driver = instances[drivers[net][0]]
            net = driver.pins["CLK"][0] if "CLK" in driver.pins else driver.pins.get("A", [None])[0]
        return net

    clocks = {}
    for name, instance in instances.items():
        if FLOP.match(instance.cell):
            clocks[name] = root(instance.pins["CLK"][0])
    return clocks, root


def domain_sets(instances, drivers, loads, clocks, root):
    """For each net, the clocks of the registers and macro pins behind it (fan-in)
    and ahead of it (fan-out), through combinational cells."""
    fan_in, fan_out = {}, {}

    def inputs_of(instance):
        return [net for pin, nets in instance.pins.items() if pin not in OUTPUT_PINS for net in nets]

    def outputs_of(instance):
        return [net for pin, nets in instance.pins.items() if pin in OUTPUT_PINS for net in nets]

    def backward(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in fan_in:
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None:
                fan_in[net] = frozenset()
                stack.pop()
                continue
            instance = instances[driver[0]]
            if FLOP.match(instance.cell):
                fan_in[net] = frozenset([clocks[driver[0]]])
                stack.pop()
                continue
            if "_out" in driver[1]:
                fan_in[net] = frozenset([root(macro_pin_clock(instance, driver[1]))])
                stack.pop()
                continue
            pending = [source for source in inputs_of(instance) if source not in fan_in]
            if pending:
                stack.extend(pending)
                continue
            fan_in[net] = frozenset().union(*[fan_in[source] for source in inputs_of(instance)])
            stack.pop()

    def forward(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in fan_out:
                stack.pop()
                continue
            reached, pending = set(), []
            for name, pin in loads.get(net, []):
                instance = instances[name]
                if FLOP.match(instance.cell):
                    if pin != "CLK":
                        reached.add(clocks[name])
                elif instance.cell.startswith(("fake",)):
                    reached.add(root(macro_pin_clock(instance, pin)))
                elif instance.cell.startswith("ICG"):
                    reached.add(root(instance.pins["CLK"][0]))
                else:
                    for output in outputs_of(instance):
                        if output in fan_out:
                            reached |= fan_out[output]
                        else:
                            pending.append(output)
            if pending:
                stack.extend(pending)
                continue
            fan_out[net] = frozenset(reached)
            stack.pop()

    return backward, forward, fan_in, fan_out


# -----------------------------------------------------------------------------
# Step
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True, help="TSV of the complemented registers")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    text, instances, ports = read_netlist(arguments.netlist)
    cells = read_cells(arguments.lib)
    crossing = crossing_patterns(arguments.config)
    drivers, loads = connectivity(instances)
    clocks, root = clock_roots(instances, drivers, ports)
    backward, forward, fan_in, fan_out = domain_sets(instances, drivers, loads, clocks, root)
    names = {plain(name) for name in instances} | {plain(net) for net in drivers} | {plain(net) for net in loads}

    flops = sorted(name for name, instance in instances.items() if FLOP.match(instance.cell))
    if not any(RESET.search(name) for name in flops):
        sys.exit("FAIL  no register name carries a reset type, so none could be judged")
    unclocked = [name for name in flops if clocks[name] is None]
    if unclocked:
        sys.exit(f"FAIL  {len(unclocked)} registers with no clock port found, first {plain(unclocked[0])}")

    reasons = collections.Counter()
    methods = collections.Counter()
    used = set()
    removed = set()
    rows = []
    edits = {}
    renamed_nets = {}

    def internal(net):
        return re.fullmatch(r"_\d+_", net) is not None

    for flop in flops:
        instance = instances[flop]
        register = register_name(flop)
        clock = clocks[flop]
        data, output = instance.pins["D"][0], instance.pins["QN"][0]

        # The equivalence proof pairs a complemented register with its RTL
        # register only where a reset sets both, so a register without a reset
        # value keeps its polarity
        if not RESET.search(flop):
            reasons["no reset value"] += 1
            continue

        # crossings and synchronizer stages keep their polarity
        if any(pattern.match(register) for pattern in crossing):
            reasons["crossing entry"] += 1
            continue
        if re.search(r"sync[^.]*\.stage\d+$", register):
            reasons["synchronizer stage"] += 1
            continue
        backward(data)
        forward(output)
        if fan_in[data] - {clock} or fan_out[output] - {clock}:
            reasons["crosses a clock domain"] += 1
            continue

        # the inverters behind QN must be its only loads
        readers = loads.get(output, [])
        inverters = [name for name, pin in readers if INVERTER.match(instances[name].cell)]
        if not inverters:
            reasons["no inverter behind QN"] += 1
            continue
        if len(inverters) < len(readers):
            reasons["QN and its complement both read"] += 1
            continue
        inverted_nets = [instances[name].pins["Y"][0] for name in inverters]
        if not all(internal(net) for net in inverted_nets) or output in ports:
            reasons["inverter drives a port"] += 1
            continue
        if used & set(inverters):
            reasons["inverter already changed"] += 1
            continue

        # complement of D: drop an inverter, or swap for the twin
        driver = drivers.get(data)
        if driver is None or not internal(data):
            reasons["D from a port or constant"] += 1
            continue
        source = instances[driver[0]]
        if driver[0] in used:
            reasons["D gate already changed"] += 1
            continue
        if INVERTER.match(source.cell):
            method = "inverter at D bypassed"
            new_data = source.pins["A"][0]
            drop_source = len(loads[data]) == 1
        elif FLOP.match(source.cell) or source.cell.startswith(("fake", "ICG")):
            reasons["D from a register or macro"] += 1
            continue
        else:
            twin = twin_of(source.cell, cells)
            if twin is None:
                reasons[f"no twin ({re.sub(r'x[0-9].*', '', source.cell)})"] += 1
                continue
            if len(loads[data]) != 1:
                reasons["D gate has other loads"] += 1
                continue
            method = f"{re.sub(r'x[0-9].*', '', source.cell)} to {re.sub(r'x[0-9].*', '', twin)}"
            new_data = data
            drop_source = False

        new_name = "\\" + re.sub(r"([^.]*)$", PREFIX + r"\1", plain(flop), count=1) + " "
        net_name = "\\" + register + " "
        if plain(new_name) in names or register in names:
            reasons["name taken"] += 1
            continue

        # accepted
        used.update(inverters)
        used.add(driver[0])
        removed.update(inverters)
        for net in inverted_nets:
            renamed_nets[net] = net_name
        renamed_nets[output] = net_name
        edits[flop] = (new_name, new_data)
        if method == "inverter at D bypassed":
            if drop_source:
                removed.add(driver[0])
        else:
            edits[driver[0]] = (twin, None)
        methods[method] += 1
        rows.append((plain(flop), plain(new_name), register, method, len(inverters)))
        names.add(plain(new_name))
        names.add(register)

    # -------------------------------------------------------------------------
    # Rewrite
    # -------------------------------------------------------------------------
    pieces, last = [], 0
    for name, instance in sorted(instances.items(), key=lambda item: item[1].span[0]):
        start, end = instance.span
        pieces.append(text[last:start])
        last = end
        if name in removed:
            continue
        block = text[start:end]
        if name in edits:
            first, second = edits[name]
            if FLOP.match(instance.cell):
                block = block.replace(f" {name} (", f" {first} (", 1)
                block = re.sub(r"\.D\([^)]*\)", f".D({second})", block, count=1)
            else:
                block = block.replace(f"  {instance.cell} ", f"  {first} ", 1)
        pieces.append(block)
    pieces.append(text[last:])
    body = "".join(pieces)

    # nets: the inverters' outputs and the old QN nets take the RTL name
    def rename(match):
        net = match.group(0)
        return renamed_nets.get(net, net)
    body = re.sub(r"\b_\d+_\b", rename, body)

    # wire declarations: one for each RTL name, none for a net that no cell
    # connects any more
    connected = set()
    for match in INSTANCE.finditer(body):
        for pin in PIN.finditer(match.group(3)):
            connected.update(split_nets(pin.group(2)))
    declared = set()

    def wire(match):
        width, net = match.groups()
        net = net.strip()
        if width is None and (net in declared or net not in connected):
            return ""
        declared.add(net)
        return match.group(0)
    body = WIRE.sub(wire, body)
    with open(arguments.output, "w") as stream:
        stream.write(body)

    with open(arguments.table, "w") as stream:
        stream.write("instance\tcomplemented_instance\tnet\tmethod\tinverters_removed\n")
        for row in rows:
            stream.write("\t".join(str(item) for item in row) + "\n")

    before = len(instances)
    after = before - len(removed)
    lines = [
        f"registers                 {len(flops):7d}",
        f"complemented              {len(rows):7d}",
        f"cells removed             {len(removed):7d}",
        f"cells before              {before:7d}",
        f"cells after               {after:7d}",
        "complemented by method:",
    ]
    lines += [f"  {count:6d}  {method}" for method, count in methods.most_common()]
    lines.append("kept, by reason:")
    lines += [f"  {count:6d}  {reason}" for reason, count in reasons.most_common()]
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
