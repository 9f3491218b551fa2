#!/usr/bin/env python3
"""Functional patch of a routed layout from a new netlist.

usage: eco_patch.py LIBERTY LAYOUT_NETLIST NEW_NETLIST PREFIX PATCH REPORT

LAYOUT_NETLIST is the dump of the routed database written by
flow/eco_dump.tcl, NEW_NETLIST the synthesized netlist of the changed RTL.
Every net of both is simulated on random values of the registers, ports and
macro outputs, which the two share by name. A register input, macro input or
output port whose value differs gets its cone from the new netlist, cut at
every net that the layout already computes (or computes inverted). Cells of
the layout that nothing reads afterwards are removed. New registers are
clocked from a leaf of the tree that clocks their neighbours in the new
netlist, and stitched into the scan chain of that leaf.
"""

import collections
import hashlib
import os
import math
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
LEAF_FANOUT = 7          # sinks that a clock leaf may reach with new flops on it
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
INVERTER = "sg13g2_inv_1"
AND = "sg13g2_and2_1"
MUX = "sg13g2_mux2_1"
MAX_FANOUT = 8
RARE = 32                # fewer ones or zeros than this in the patterns: no pairing
SPLIT_BUFFER = "sg13g2_buf_2"
TIES = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text or None
        self.kind = "comb"      # comb, ff, latch, gate


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n  cell \(\"?([A-Za-z0-9_]+)\"?\) \{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[start:index]
        cell = Cell(name)
        if "clock_gating_integrated_cell" in body:
            cell.kind = "gate"
        elif re.search(r"\n\s*ff \(", body):
            cell.kind = "ff"
        elif re.search(r"\n\s*latch \(", body):
            cell.kind = "latch"
        for pin in re.finditer(r"\n    pin \(\"?([A-Za-z0-9_\[\]]+)\"?\) \{", body):
            pin_start = pin.end()
            pin_end = body.find("\n    }", pin_start)
            pin_body = body[pin_start:pin_end]
            direction = re.search(r"direction : \"?(\w+)\"?;", pin_body)
            if not direction:
                continue
            function = re.search(r"\n      function : \"([^\"]*)\";", pin_body)
            if direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                cell.outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence from high to low: ' and !, ^, & * and space, | and +.
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'&*|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            result = inner
        elif token == "!":
            result = f"(M ^ {primary()})"
            return result
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            if token not in inputs:
                raise ValueError(f"{text}: {token}")
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def expr_xor():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def expr_and():
        result = expr_xor()
        while peek() is not None and peek() not in (")", "|", "+"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {expr_xor()})"
        return result

    def expr_or():
        result = expr_and()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {expr_and()})"
        return result

    code = expr_or()
    if position[0] != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M: {code}")


# NETLISTS
class Netlist:
    def __init__(self):
        self.insts = {}          # name -> master
        self.pins = {}           # name -> {pin: net}
        self.location = {}       # name -> (x, y)
        self.status = {}
        self.ports = {}          # port -> (net, direction)

    def loads(self):
        result = collections.defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                result[net].append((inst, pin))
        return result


def read_dump(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "I":
            current = fields[1]
            netlist.insts[current] = fields[2]
            netlist.location[current] = (int(fields[3]), int(fields[4]))
            netlist.status[current] = fields[6]
            netlist.pins[current] = {}
        elif fields[0] == "P":
            netlist.pins[current][fields[1]] = fields[2]
        elif fields[0] == "B":
            netlist.ports[fields[1]] = (fields[2], fields[3].lower())
        else:
            fail(f"{path}: unparsed line {line.strip()}")
    return netlist


# Synthesis names a register after its signal and the kind of flip-flop that
# it drew ($_DFFE_PP0P_, $_DFF_PP0_), which a change of the text may alter.
def register_base(name):
    return re.sub(r"\$_[A-Z][A-Z0-9_]*_$", "", name)


def layout_name(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def read_verilog(path, cells):
    """A flat structural netlist with named pin connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    netlist = Netlist()
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    widths = {}
    for match in re.finditer(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + identifier + r")\s*;", text):
        kind, msb, lsb, name = match.groups()
        name = name.lstrip("\\")
        bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        widths[name] = bits
        if kind != "wire":
            for bit in bits:
                netlist.ports[bit] = (bit, kind)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        fail(f"{path}: assign statements are not read")

    def expand(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\d+\])?", expression[1:-1])
            result = []
            for part in parts:
                result.extend(expand(part))
            return result
        constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(2)]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1 + len(name):].strip()
            if rest:
                return [f"{name}{rest.replace(' ', '')}"]
            return list(reversed(widths.get(name, [name])))
        indexed = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]", expression)
        if indexed:
            return [f"{indexed.group(1)}[{indexed.group(2)}]"]
        return list(reversed(widths.get(expression, [expression])))

    body = text[text.find(");") + 2:]
    for match in re.finditer(r"\b(sg13g2_\w+|RM_\w+)\s+(" + identifier + r")\s*\((.*?)\);", body, flags=re.S):
        master, name, connections = match.groups()
        name = name.lstrip("\\").strip()
        netlist.insts[name] = master
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = expand(pin.group(2))
            if len(bits) == 1 and (master not in cells or pin.group(1) in cells[master].inputs
                                   or pin.group(1) in cells[master].outputs):
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        netlist.pins[name] = pins
    return netlist


# SIMULATION
# Four blocks of patterns: fair bits, sparse bits (1 in 16), dense bits (15
# in 16), and a bias of each source's own, so that decodes of words (an
# address, a count) are met.
def source_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    draw = random.Random(digest)
    block = WIDTH // 4

    def product(count):
        value = (1 << block) - 1
        for _ in range(count):
            value &= draw.getrandbits(block)
        return value

    def union(count):
        value = 0
        for _ in range(count):
            value |= draw.getrandbits(block)
        return value

    own = draw.choice((lambda: product(5), lambda: draw.getrandbits(block), lambda: union(5)))
    return draw.getrandbits(block) | product(4) << block | union(4) << 2 * block | own() << 3 * block


SOURCES = {}


def source_bit(key):
    return 1 << SOURCES.setdefault(key, len(SOURCES))


def is_input(cells, master, pin):
    if master in cells:
        return pin in cells[master].inputs
    return None


def simulate(netlist, cells, macro_inputs, key_of):
    """Values of every net; key_of maps an instance name to the name shared by both netlists."""
    values = {"1'b0": 0, "1'b1": MASK}
    support = {"1'b0": 0, "1'b1": 0}
    drivers = {}
    pending = {}
    readers = collections.defaultdict(list)
    for port, (net, direction) in netlist.ports.items():
        if direction == "input":
            values[net] = source_value(f"port {port}")
            support[net] = source_bit(f"port {port}")
    for inst, master in netlist.insts.items():
        pins = netlist.pins[inst]
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) not in macro_inputs:
                    values[net] = source_value(f"macro {key_of(inst)} {pin}")
                    support[net] = source_bit(f"macro {key_of(inst)} {pin}")
            continue
        if master not in cells:
            fail(f"{inst}: no Liberty cell {master}")
        cell = cells[master]
        if cell.kind != "comb":
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = source_value(f"register {key_of(inst)} {pin}")
                    support[pins[pin]] = source_bit(f"register {key_of(inst)} {pin}")
            continue
        for pin in cell.outputs:
            if pin in pins:
                drivers[pins[pin]] = inst
        inputs = [pins.get(pin) for pin in cell.inputs]
        pending[inst] = sum(1 for net in inputs if net is not None)
        for net in inputs:
            if net is not None:
                readers[net].append(inst)
    functions = {}
    ready = collections.deque()
    for inst, count in pending.items():
        if count == 0:
            ready.append(inst)
    known = set(values)
    for net in list(known):
        for inst in readers.get(net, []):
            pending[inst] -= 1
            if pending[inst] == 0:
                ready.append(inst)
    done = 0
    while ready:
        inst = ready.popleft()
        done += 1
        master = netlist.insts[inst]
        cell = cells[master]
        pins = netlist.pins[inst]
        inputs = [values.get(pins.get(pin), 0) if pins.get(pin) else 0 for pin in cell.inputs]
        reach = 0
        for pin in cell.inputs:
            if pins.get(pin):
                reach |= support.get(pins[pin], 0)
        for pin, function in cell.outputs.items():
            if pin not in pins or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function, cell.inputs)
            net = pins[pin]
            values[net] = functions[key](inputs, MASK) & MASK
            support[net] = reach
            for reader in readers.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    if done != len(pending):
        stuck = [inst for inst, count in pending.items() if count > 0][:5]
        fail(f"combinational loop or undriven input near {stuck}")
    return values, drivers, support


# PATCH
def main():
    liberty, dump_path, new_path, prefix, patch_path, report_path = sys.argv[1:7]
    # Registers that a proof found wrong after an earlier round: once named,
    # a register is patched whatever the patterns say; named again, its cone
    # is copied whole.
    named = collections.Counter()
    if len(sys.argv) > 7:
        named.update(line.strip() for line in open(sys.argv[7]) if line.strip())
    forced_registers = set(named)
    whole_registers = {name for name, count in named.items() if count > 1}
    cells = read_liberty(liberty)
    macro_inputs = {"A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_EN", "A_BIST_ADDR",
                    "A_BIST_DIN", "A_BIST_BM", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_CLK", "A_BIST_CLK",
                    "B_ADDR", "B_DIN", "B_BM", "B_MEN", "B_WEN", "B_REN", "B_DLY", "B_BIST_EN", "B_BIST_ADDR",
                    "B_BIST_DIN", "B_BIST_BM", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN", "B_CLK", "B_BIST_CLK"}
    layout = read_dump(dump_path)
    new = read_verilog(new_path, cells)

    plain = {inst: inst.replace("\\", "") for inst in layout.insts}
    by_plain = {name: inst for inst, name in plain.items()}
    layout_values, layout_drivers, layout_support = simulate(layout, cells, macro_inputs,
                                                             lambda inst: register_base(plain[inst]))
    new_values, new_drivers, new_support = simulate(new, cells, macro_inputs, lambda inst: register_base(inst))

    # Instances of the new netlist by their place in the layout: registers by
    # their name without the kind of flip-flop, other instances by name.
    layout_by_base = {register_base(plain[inst]): inst for inst in layout.insts}

    def paired(inst):
        return layout_by_base.get(register_base(inst), layout_name(inst))

    # nets of the layout by value, and the loads of each
    layout_loads = layout.loads()
    by_value = collections.defaultdict(list)
    for net, value in layout_values.items():
        if net.startswith("1'b"):
            continue
        by_value[(value, layout_support.get(net, 0))].append(net)

    def sequential(netlist, inst):
        master = netlist.insts[inst]
        return master.startswith("RM_") or cells[master].kind != "comb"

    def kind(netlist, inst):
        master = netlist.insts[inst]
        return "macro" if master.startswith("RM_") else cells[master].kind

    def output_drivers(netlist):
        result = {}
        for inst, master in netlist.insts.items():
            for pin, net in netlist.pins[inst].items():
                if master.startswith("RM_"):
                    if re.sub(r"\[\d+\]$", "", pin) not in macro_inputs:
                        result[net] = inst
                elif pin in cells[master].outputs:
                    result[net] = inst
        return result

    layout_outputs = output_drivers(layout)
    new_outputs = output_drivers(new)

    # CLOCK ENABLES
    # A register loads on the edges that every clock gate above it lets
    # through, so its next state is E ? D : Q, with E the product of the
    # gates' enables (scan enables aside). Registers are compared by that
    # function, whatever gates synthesis drew.
    def trace(netlist, outputs, net):
        gates = []
        for _ in range(64):
            driver = outputs.get(net)
            if driver is None:
                return net, gates
            master = netlist.insts[driver]
            pins = netlist.pins[driver]
            if master in cells and cells[master].kind == "gate":
                gates.append(driver)
                net = pins["CLK"]
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                net = pins["A"]
            elif master.startswith("sg13g2_mux2"):
                net = pins["A0"]
            else:
                return f"cell {driver}", gates
        fail(f"clock path from {net} too deep")

    def enable(netlist, values, gates):
        value = MASK
        for gate in gates:
            value &= values.get(netlist.pins[gate]["GATE"], 0)
        return value

    # A clock gate of the layout whose registers load, in the new netlist,
    # mostly under one other enable (with the same gates above) takes that
    # enable at its GATE pin, so that its registers keep their leaves.
    gate_plan = {}
    gate_value = {}
    gate_reach = {}
    groups = collections.defaultdict(list)
    group_members = collections.defaultdict(set)
    unknown = sorted(name for name in forced_registers if name not in new.insts)
    if unknown:
        fail(f"registers to copy whole that the new netlist lacks: {unknown[:5]}")
    for inst, master in new.insts.items():
        if kind(new, inst) != "ff" or paired(inst) not in layout.insts:
            continue
        _, gates_old = trace(layout, layout_outputs, layout.pins[paired(inst)]["CLK"])
        _, gates_new = trace(new, new_outputs, new.pins[inst]["CLK"])
        if not gates_old or not gates_new:
            continue
        if enable(layout, layout_values, gates_old[1:]) != enable(new, new_values, gates_new[1:]):
            continue
        groups[gates_old[0]].append(new.pins[gates_new[0]]["GATE"])
        group_members[gates_old[0]].add(inst)
    for gate, nets in sorted(groups.items()):
        counts = collections.Counter((new_values.get(net, 0), new_support.get(net, 0)) for net in nets)
        (value, reach), count = counts.most_common(1)[0]
        old_net = layout.pins[gate]["GATE"]
        if value == layout_values.get(old_net, 0) and reach == layout_support.get(old_net, 0):
            continue
        if 2 * count <= len(nets):
            continue
        gate_plan[gate] = min(net for net in nets if (new_values.get(net, 0), new_support.get(net, 0)) == (value, reach))
        gate_value[gate] = value
        gate_reach[gate] = reach

    whole_gates = {gate for gate, members in group_members.items() if members & whole_registers}

    def layout_enable(gates):
        value = MASK
        for gate in gates:
            value &= gate_value.get(gate, layout_values.get(layout.pins[gate]["GATE"], 0))
        return value

    def layout_gate_reach(gate):
        return gate_reach.get(gate, layout_support.get(layout.pins[gate]["GATE"], 0))

    leaf_info = {}

    def layout_leaf(net):
        if net not in leaf_info:
            root, gates = trace(layout, layout_outputs, net)
            leaf_info[net] = (root, layout_enable(gates))
        return leaf_info[net]

    def new_clock(inst):
        root, gates = trace(new, new_outputs, new.pins[inst]["CLK"])
        return root, enable(new, new_values, gates), [new.pins[gate]["GATE"] for gate in gates]

    # ENDPOINTS
    # Register inputs by the next state above, reset pins, macro inputs but
    # clocks, and every output port but the scan outputs. Clock gates count
    # only through the registers behind them. An endpoint has changed if its
    # values differ, or if it reads other sources (a read that the patterns
    # seldom make, such as one new register field, shows only there).
    def plain_endpoints(netlist):
        result = {}
        for inst, master in netlist.insts.items():
            what = kind(netlist, inst)
            for pin, net in netlist.pins[inst].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if what == "macro" and base in macro_inputs and not base.endswith("CLK"):
                    result[(inst, pin)] = net
                elif what == "ff" and pin == "RESET_B":
                    result[(inst, pin)] = net
        for port, (net, direction) in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                result[("port", port)] = net
        return result

    layout_endpoints = plain_endpoints(layout)
    new_endpoints = plain_endpoints(new)
    new_registers = sorted(inst for inst in new.insts if kind(new, inst) == "ff"
                           and paired(inst) not in layout.insts)
    new_bases = {register_base(inst) for inst in new.insts}
    gone = [plain[inst] for inst in layout.insts if kind(layout, inst) == "ff"
            and register_base(plain[inst]) not in new_bases]
    if gone:
        fail(f"registers of the layout that the new netlist lacks: {gone[:10]}")

    changed = []
    for (inst, pin), net in sorted(new_endpoints.items()):
        if inst in new_registers:
            continue
        key = ("port", pin) if inst == "port" else (paired(inst), pin)
        if key not in layout_endpoints:
            fail(f"{inst}/{pin}: no such pin in the layout")
        old_net = layout_endpoints[key]
        if new_values.get(net, 0) != layout_values.get(old_net, 0) or \
                new_support.get(net, 0) != layout_support.get(old_net, 0):
            changed.append(((inst, pin), key))

    changed_registers = []
    for inst in sorted(new.insts):
        if kind(new, inst) != "ff" or inst in new_registers:
            continue
        name = paired(inst)
        own = new_values[new.pins[inst]["Q"]]
        root, enable_new, _ = new_clock(inst)
        layout_root, enable_old = layout_leaf(layout.pins[name]["CLK"])
        next_new = (enable_new & new_values.get(new.pins[inst]["D"], 0)) | ((MASK ^ enable_new) & own)
        next_old = (enable_old & layout_values.get(layout.pins[name]["D"], 0)) | ((MASK ^ enable_old) & own)
        if root != layout_root:
            fail(f"{inst}: clocked from {root}, in the layout from {layout_root}")
        if os.environ.get("ECO_DEBUG") == inst:
            print("debug", root, layout_root, bin(enable_new).count("1"), bin(enable_old).count("1"),
                  bin(new_values.get(new.pins[inst]["D"], 0)).count("1"), bin(layout_values.get(layout.pins[name]["D"], 0)).count("1"),
                  next_new == next_old, new_clock(inst)[2], trace(layout, layout_outputs, layout.pins[name]["CLK"]),
                  bin(new_values.get(new.pins[inst]["D"], 0) ^ layout_values.get(layout.pins[name]["D"], 0)).count("1"),
                  bin((new_values.get(new.pins[inst]["D"], 0) ^ layout_values.get(layout.pins[name]["D"], 0)) & enable_new).count("1"))
        reach_new = new_support.get(new.pins[inst]["D"], 0)
        for gate_net in new_clock(inst)[2]:
            reach_new |= new_support.get(gate_net, 0)
        reach_old = layout_support.get(layout.pins[name]["D"], 0)
        for gate in trace(layout, layout_outputs, layout.pins[name]["CLK"])[1]:
            reach_old |= layout_gate_reach(gate)
        if next_new != next_old or reach_new != reach_old or inst in forced_registers:
            changed_registers.append(inst)
    print(f"eco: {len(changed)} changed endpoints, {len(gate_plan)} clock gates with a new enable, "
          f"{len(changed_registers)} changed registers, {len(new_registers)} new registers")
    for (inst, pin), key in changed[:int(os.environ.get("ECO_SHOW", "0"))]:
        print(f"eco: changed {inst}/{pin}")
    for inst in changed_registers[:int(os.environ.get("ECO_SHOW", "0"))]:
        print(f"eco: changed register {inst}")

    def plan(discount):
        # CONES
        def distance(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        added = {}              # new instance -> (master, {pin: layout net})
        reconnect = {}
        new_nets = set()
        net_of = {}             # new netlist net -> layout net
        choices = {}            # layout net -> other layout nets of the same value
        counter = collections.Counter()

        def fresh(what):
            counter[what] += 1
            return f"{prefix}_{what}_{counter[what]}"

        def new_net():
            net_name = fresh("net")
            new_nets.add(net_name)
            return net_name

        for inst in new_registers:
            name = layout_name(inst)
            master = new.insts[inst]
            added[name] = (SCAN_FLOP.get(master, master), {})
            for pin in cells[master].outputs:
                if pin in new.pins[inst]:
                    net_name = new_net()
                    net_of[(new.pins[inst][pin], False)] = net_name
                    net_of[(new.pins[inst][pin], True)] = net_name
                    added[name][1][pin] = net_name

        port_nets = {net for net, _ in layout.ports.values()}
        layout_loads = layout.loads()

        # FANOUT
        # Liberty allows eight loads a pin. New loads on a net of the layout go
        # on a copy of it that has room, or else on a new copy of the gate. The
        # new nets get their buffers from the repair of the layout stage.
        fanout = collections.Counter()
        for inst, pins in layout.pins.items():
            if inst in discount:
                continue
            for pin, net in pins.items():
                if is_input(cells, layout.insts[inst], pin) or (layout.insts[inst].startswith("RM_")
                                                                 and re.sub(r"\[\d+\]$", "", pin) in macro_inputs):
                    fanout[net] += 1
        copies = collections.defaultdict(list)

        # A net of the layout stands for a net of the new netlist only with the
        # same values and the same sources, and only where both values occur
        # often enough in the patterns to tell nets apart: two decodes of one
        # address word may both read 0 in every pattern. Input ports are read
        # behind their buffers.
        def candidates(value, reach):
            return [net for net in by_value.get((value, reach), []) if net in layout_outputs and net not in port_nets]

        def alternatives(net):
            return candidates(layout_values.get(net, 0), layout_support.get(net, 0))

        def use_layout(net, spot=None):
            if fanout[net] < MAX_FANOUT:
                fanout[net] += 1
                return net

            def cost(candidate):
                driver = layout_drivers.get(candidate)
                where = layout.location.get(driver) if driver else None
                return (distance(where, spot) if spot and where else 0, fanout[candidate], candidate)
            roomy = sorted((other for other in alternatives(net) if fanout[other] < MAX_FANOUT), key=cost)
            if not roomy:
                return None
            fanout[roomy[0]] += 1
            return roomy[0]

        def copy_cell(net, whole):
            driver = new_drivers.get(net)
            if driver is None:
                fail(f"{net}: not driven in the new netlist and not in the layout")
            master = new.insts[driver]
            net_name = new_net()
            pins = {}
            for pin, pin_net in new.pins[driver].items():
                if pin in cells[master].outputs:
                    if pin_net == net:
                        pins[pin] = net_name
                else:
                    pins[pin] = use(pin_net, whole)
            added[fresh("cell")] = (master, pins)
            copies[(net, whole)].append(net_name)
            return net_name

        # In a whole cone only nets that copy a single source pair with the
        # layout; every gate above them is copied.
        def build(net, whole=False):
            if (net, whole) in net_of:
                return net_of[(net, whole)]
            if net in ("1'b0", "1'b1"):
                master, pin = TIES[int(net[-1])]
                net_name = new_net()
                added[fresh("tie")] = (master, {pin: net_name})
                net_of[(net, whole)] = net_name
                return net_name
            value = new_values.get(net)
            if value is None:
                fail(f"{net}: no value")
            driver = new_drivers.get(net)
            master = new.insts.get(driver, "")
            is_tie = master in ("sg13g2_tielo", "sg13g2_tiehi")
            reach = new_support.get(net, 0)
            ones = bin(value).count("1")
            rare = min(ones, WIDTH - ones) < RARE
            if whole and bin(reach).count("1") > 1:
                rare = True
            if driver is None:
                rare = False
            found = [] if is_tie or rare else candidates(value, reach)
            if found:
                found.sort(key=lambda item: (fanout[item], item))
                net_of[(net, whole)] = found[0]
                return found[0]
            inverted = [] if is_tie or rare else candidates(MASK ^ value, reach)
            if inverted:
                inverted.sort(key=lambda item: (fanout[item], item))
                source = use_layout(inverted[0])
                if source is not None:
                    net_name = new_net()
                    added[fresh("inv")] = (INVERTER, {"A": source, "Y": net_name})
                    copies[(net, whole)].append(net_name)
                    net_of[(net, whole)] = net_name
                    return net_name
            net_of[(net, whole)] = copy_cell(net, whole)
            return net_of[(net, whole)]

        def use(net, whole=False):
            target = build(net, whole)
            if target in new_nets:
                fanout[target] += 1
                return target
            chosen = use_layout(target)
            if chosen is not None:
                return chosen
            for other in copies[(net, whole)]:
                if fanout[other] < MAX_FANOUT:
                    fanout[other] += 1
                    return other
            if new_drivers.get(net) is None:
                target = split(build(net, whole))
                copies[(net, whole)].append(target)
                fanout[target] += 1
                return target
            target = copy_cell(net, whole)
            fanout[target] += 1
            return target

        # A source whose every copy is full gets a new buffer, which takes over
        # one of the loads of the copy and has room for the new ones.
        def split(net):
            loads_of = [(inst, pin) for inst, pin in layout_loads.get(net, [])
                        if inst not in discount and (inst, pin) not in reconnect
                        and is_input(cells, layout.insts[inst], pin)]
            if not loads_of:
                fail(f"{net}: full, and no load of it can move to a buffer")
            net_name = new_net()
            added[fresh("split")] = (SPLIT_BUFFER, {"A": net, "X": net_name})
            reconnect[loads_of[0]] = net_name
            fanout[net_name] += 1
            return net_name

        def build_enable(nets, whole=False):
            built = [use(net, whole) for net in nets]
            while len(built) > 1:
                net_name = new_net()
                added[fresh("and")] = (AND, {"A": built.pop(), "B": built.pop(), "X": net_name})
                built.append(net_name)
            return built[0]

        # A register whose leaf lets through every edge of its new enable takes
        # its new data, or, where the leaf's enable is wider, the data held by a
        # multiplexer on the new enable.
        def next_state(inst, leaf_enable, hold_net):
            _, enable_new, enable_nets = new_clock(inst)
            whole = inst in whole_registers
            data = use(new.pins[inst]["D"], whole)
            if enable_new == leaf_enable:
                return data
            net_name = new_net()
            hold_source = hold_net if hold_net in new_nets else use_layout(hold_net)
            if hold_source is None:
                fail(f"{inst}: its output has {MAX_FANOUT} loads and no copy with room")
            added[fresh("hold")] = (MUX, {"A0": hold_source, "A1": data, "S": build_enable(enable_nets, whole), "X": net_name})
            return net_name

        def covers(leaf_enable, enable_new):
            return enable_new & (MASK ^ leaf_enable) == 0

        def move(key, target):
            old = layout.pins[key[0]].get(key[1])
            if old is not None and key not in reconnect:
                fanout[old] -= 1
            reconnect[key] = target

        for gate, net in sorted(gate_plan.items()):
            move((gate, "GATE"), use(net, gate in whole_gates))
        for (inst, pin), key in changed:
            if key[0] == "port":
                fail(f"output port {pin} changed: ports are not patched")
            move(key, use(new_endpoints[(inst, pin)]))

        # PLACES OF THE REGISTERS
        # A new register starts among the registers of the layout that share its
        # clock net in the new netlist, or else among the cells of its module.
        def mates_centre(inst):
            clock = new.pins[inst]["CLK"]
            spots = [layout.location[paired(other)] for other, other_pins in new.pins.items()
                     if other_pins.get("CLK") == clock and paired(other) in layout.location]
            if not spots:
                module = inst.split("/")[0]
                spots = [spot for other, spot in layout.location.items() if plain[other].startswith(module + "/")]
            if not spots:
                fail(f"{inst}: no cell of the layout to place it by")
            return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

        clock_loads = collections.defaultdict(list)
        for inst, pins in layout.pins.items():
            if kind(layout, inst) in ("ff", "gate", "latch") and "CLK" in pins:
                clock_loads[pins["CLK"]].append(inst)
        leaves = [net for net, sinks in clock_loads.items() if any(kind(layout, s) == "ff" for s in sinks)]
        taken = collections.Counter()

        def scan_consumer(flop):
            net = layout.pins[flop]["Q"]
            for _ in range(12):
                readers = [(inst, pin) for inst, pin in layout_loads.get(net, []) if pin == "SCD"]
                if readers:
                    return readers[0]
                buffers = [inst for inst, pin in layout_loads.get(net, [])
                           if re.match(r"sg13g2_(buf|dlygate)", layout.insts[inst])]
                if not buffers:
                    return None
                net = layout.pins[buffers[0]]["X"]
            return None

        # A new leaf copies the buffer of an existing leaf onto the same
        # parent net, so its sinks are clocked as that leaf's are; scan
        # follows a flop of the leaf it copies.
        sibling = {}
        leaf_place = {}
        fixed_spot = {}

        def leaf_centre(leaf):
            sinks = clock_loads[leaf]
            if not sinks:
                return leaf_place[leaf]
            return (sum(layout.location[s][0] for s in sinks) / len(sinks),
                    sum(layout.location[s][1] for s in sinks) / len(sinks))

        def new_leaf(root, enable_new, spot):
            options = []
            for leaf in leaves:
                if leaf in sibling or layout_leaf(leaf)[0] != root or not covers(layout_leaf(leaf)[1], enable_new):
                    continue
                driver = layout_outputs.get(leaf)
                if driver is None or not re.match(r"sg13g2_buf", layout.insts[driver]):
                    continue
                parent = layout.pins[driver]["A"]
                if fanout[parent] >= MAX_FANOUT:
                    continue
                if not any("SCD" in layout.pins[s] and scan_consumer(s) for s in clock_loads[leaf]):
                    continue
                options.append((layout_leaf(leaf)[1] != enable_new, distance(layout.location[driver], spot), leaf))
            if not options:
                return None
            model = min(options)[2]
            driver = layout_outputs[model]
            parent = layout.pins[driver]["A"]
            net_name = new_net()
            buffer = fresh("clock")
            added[buffer] = (layout.insts[driver], {"A": parent, "X": net_name})
            fixed_spot[buffer] = layout.location[driver]
            fanout[parent] += 1
            leaves.append(net_name)
            sibling[net_name] = model
            leaf_place[net_name] = layout.location[driver]
            leaf_info[net_name] = layout_leaf(model)
            return net_name

        def choose_leaf(inst, spot):
            root, enable_new, _ = new_clock(inst)
            usable = []
            for leaf in leaves:
                leaf_root, leaf_enable = layout_leaf(leaf)
                if leaf_root != root or not covers(leaf_enable, enable_new):
                    continue
                sinks_now = len(clock_loads[leaf]) + taken[leaf]
                if sinks_now >= LEAF_FANOUT:
                    continue
                scan_leaf = sibling.get(leaf, leaf)
                if not any("SCD" in layout.pins[s] and scan_consumer(s) for s in clock_loads[scan_leaf]):
                    continue
                usable.append((leaf_enable != enable_new, distance(leaf_centre(leaf), spot), leaf))
            leaf = min(usable)[2] if usable else new_leaf(root, enable_new, spot)
            if leaf is None:
                fail(f"{inst}: no leaf of {root} with room lets its enable through, and no parent takes a new one")
            taken[leaf] += 1
            return leaf

        moved_clocks = []
        for inst in changed_registers:
            name = paired(inst)
            _, enable_new, _ = new_clock(inst)
            leaf = layout.pins[name]["CLK"]
            if not covers(layout_leaf(leaf)[1], enable_new):
                leaf = choose_leaf(inst, layout.location[name])
                move((name, "CLK"), leaf)
                moved_clocks.append((name, leaf))
            move((name, "D"), next_state(inst, layout_leaf(leaf)[1], layout.pins[name]["Q"]))

        leaves_used = []
        followers = collections.defaultdict(list)
        register_spot = {}
        for inst in new_registers:
            name = layout_name(inst)
            master, pins = added[name]
            spot = mates_centre(inst)
            leaf = choose_leaf(inst, spot)
            pins["CLK"] = leaf
            pins["D"] = next_state(inst, layout_leaf(leaf)[1], pins["Q"])
            for pin, net in new.pins[inst].items():
                if pin in cells[new.insts[inst]].inputs and pin not in ("CLK", "D"):
                    pins[pin] = use(net)
            sinks = clock_loads[leaf]
            register_spot[name] = leaf_centre(leaf)
            leaves_used.append((name, leaf, len(sinks) + taken[leaf]))
            scan_sinks = clock_loads[sibling.get(leaf, leaf)]
            flops = sorted((s for s in scan_sinks if "SCD" in layout.pins[s] and scan_consumer(s)),
                           key=lambda s: (distance(layout.location[s], register_spot[name]), s))
            followers[flops[0]].append(name)
            pins["SCE"] = use_layout(layout.pins[flops[0]]["SCE"], register_spot[name])
            if pins["SCE"] is None:
                fail(f"{inst}: no scan enable net with room near it")

        # Each old flop's new followers go between it and its scan reader, which
        # then reads the last of them.
        stitch = {}
        for flop, names in sorted(followers.items()):
            consumer = scan_consumer(flop)
            previous = layout.pins[consumer[0]]["SCD"]
            for name in names:
                added[name][1]["SCD"] = previous
                previous = added[name][1]["Q"]
            stitch[consumer] = previous

        # DEAD CELLS
        loads = collections.defaultdict(set)
        for inst, pins in layout.pins.items():
            for pin, net in pins.items():
                if is_input(cells, layout.insts[inst], pin) or layout.insts[inst].startswith("RM_"):
                    if (inst, pin) in reconnect:
                        continue
                    loads[net].add((inst, pin))
        for inst, (master, pins) in added.items():
            for pin, net in pins.items():
                if pin in cells[master].inputs:
                    loads[net].add((inst, pin))
        for key, net in reconnect.items():
            loads[net].add(key)
        removed = set()
        queue = collections.deque(layout.insts)
        while queue:
            inst = queue.popleft()
            master = layout.insts[inst]
            if inst in removed or master.startswith("RM_") or master not in cells:
                continue
            cell = cells[master]
            if cell.kind not in ("comb", "gate") or not cell.outputs:
                continue
            outputs = [layout.pins[inst][pin] for pin in cell.outputs if pin in layout.pins[inst]]
            if not outputs or any(loads[net] or net in port_nets for net in outputs):
                continue
            removed.add(inst)
            for pin, net in layout.pins[inst].items():
                if pin in cell.inputs:
                    loads[net].discard((inst, pin))
                    driver = layout_drivers.get(net)
                    if driver:
                        queue.append(driver)

        # PLACEMENT
        # Each new cell starts at the mean place of the cells that it connects to,
        # found by repeated averaging.
        members = collections.defaultdict(list)
        for inst, pins in layout.pins.items():
            if inst in removed:
                continue
            for pin, net in pins.items():
                if (inst, pin) in reconnect:
                    continue
                members[net].append(inst)
        for (inst, pin), net in reconnect.items():
            members[net].append(inst)
        for inst, (master, pins) in added.items():
            for net in pins.values():
                members[net].append(inst)
        place = {inst: layout.location[inst] for inst in layout.insts}
        neighbours = {}
        for inst, (master, pins) in added.items():
            near = []
            for net in pins.values():
                group = members[net]
                if len(group) > 40:
                    continue
                near.extend(other for other in group if other != inst)
            neighbours[inst] = near
        anchor = None
        fixed = [place[other] for inst in added for other in neighbours[inst] if other not in added]
        if fixed:
            anchor = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))
        for inst in added:
            place[inst] = register_spot.get(inst, fixed_spot.get(inst, anchor))
        for _ in range(60):
            for inst in added:
                if inst in register_spot or inst in fixed_spot:
                    continue
                spots = [place[other] for other in neighbours[inst] if place.get(other) is not None]
                if spots:
                    place[inst] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
        return added, new_nets, reconnect, stitch, removed, place, moved_clocks, leaves_used

    # Loads of cells that the patch removes do not count against the fanout
    # of their nets, so the plan is drawn again without them until the cells
    # that it removes are those it was drawn without.
    discount = set()
    for _ in range(6):
        added, new_nets, reconnect, stitch, removed, place, moved_clocks, leaves_used = plan(discount)
        if removed == discount:
            break
        discount = removed
    else:
        fail("the cells to remove do not settle")

    # FINAL FANOUT
    final_loads = collections.Counter()
    for inst, pins in layout.pins.items():
        if inst in removed:
            continue
        for pin, net in pins.items():
            if (inst, pin) in reconnect or (inst, pin) in stitch:
                continue
            if is_input(cells, layout.insts[inst], pin) or (layout.insts[inst].startswith("RM_")
                                                             and re.sub(r"\[\d+\]$", "", pin) in macro_inputs):
                final_loads[net] += 1
    for inst, (master, pins) in added.items():
        for pin, net in pins.items():
            if pin in cells[master].inputs:
                final_loads[net] += 1
    for net in list(reconnect.values()) + list(stitch.values()):
        final_loads[net] += 1
    over = sorted(net for net, count in final_loads.items() if count > MAX_FANOUT and not net.startswith("clk")
                  and net not in new_nets)
    over = [net for net in over if not any(net == leaf for _, leaf, _ in leaves_used)]
    if over:
        fail(f"{len(over)} nets over {MAX_FANOUT} loads after the patch, such as {over[:5]}")

    # WRITE
    with open(patch_path, "w") as out:
        for net in sorted(new_nets):
            out.write(f"net\t{net}\n")
        for inst, (master, pins) in sorted(added.items()):
            x, y = place[inst]
            out.write(f"inst\t{inst}\t{master}\t{int(x)}\t{int(y)}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for (inst, pin), net in sorted(reconnect.items()):
            out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for (inst, pin), net in sorted(stitch.items()):
            out.write(f"connect\t{inst}\t{pin}\t{net}\n")
        for inst in sorted(removed):
            out.write(f"remove\t{inst}\n")

    kinds = collections.Counter(master for master, _ in added.values())
    with open(report_path, "w") as out:
        out.write(f"changed endpoints {len(changed)}\n")
        out.write(f"clock gates with a new enable {len(gate_plan)}\n")
        out.write(f"changed registers {len(changed_registers)}\n")
        out.write(f"registers moved to another clock leaf {len(moved_clocks)}\n")
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"cells added {len(added)}\n")
        out.write(f"cells removed {len(removed)}\n")
        out.write(f"endpoints reconnected {len(reconnect)}\n")
        for master, count in sorted(kinds.items()):
            out.write(f"added {master} {count}\n")
        for master, count in sorted(collections.Counter(layout.insts[i] for i in removed).items()):
            out.write(f"removed {master} {count}\n")
        for name, leaf, sinks in leaves_used:
            out.write(f"clock {name} {leaf} {sinks}\n")
        for name, leaf in moved_clocks:
            out.write(f"clock moved {name} {leaf}\n")
        for (inst, pin), key in changed:
            out.write(f"endpoint {inst}/{pin}\n")
        for inst in changed_registers:
            out.write(f"register {inst}\n")
    print(open(report_path).read().split("added ")[0].strip())


if __name__ == "__main__":
    main()
