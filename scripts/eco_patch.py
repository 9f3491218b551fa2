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
import math
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
LEAF_FANOUT = 7          # sinks a clock leaf may reach with a new flop on it
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
INVERTER = "sg13g2_inv_1"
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
def source_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def is_input(cells, master, pin):
    if master in cells:
        return pin in cells[master].inputs
    return None


def simulate(netlist, cells, macro_inputs, key_of):
    """Values of every net; key_of maps an instance name to the name shared by both netlists."""
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    pending = {}
    readers = collections.defaultdict(list)
    for port, (net, direction) in netlist.ports.items():
        if direction == "input":
            values[net] = source_value(f"port {port}")
    for inst, master in netlist.insts.items():
        pins = netlist.pins[inst]
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) not in macro_inputs:
                    values[net] = source_value(f"macro {key_of(inst)} {pin}")
            continue
        if master not in cells:
            fail(f"{inst}: no Liberty cell {master}")
        cell = cells[master]
        if cell.kind != "comb":
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = source_value(f"register {key_of(inst)} {pin}")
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
        for pin, function in cell.outputs.items():
            if pin not in pins or function is None:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function, cell.inputs)
            net = pins[pin]
            values[net] = functions[key](inputs, MASK) & MASK
            for reader in readers.get(net, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
    if done != len(pending):
        stuck = [inst for inst, count in pending.items() if count > 0][:5]
        fail(f"combinational loop or undriven input near {stuck}")
    return values, drivers


# PATCH
def main():
    liberty, dump_path, new_path, prefix, patch_path, report_path = sys.argv[1:7]
    cells = read_liberty(liberty)
    macro_inputs = {"A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_EN", "A_BIST_ADDR",
                    "A_BIST_DIN", "A_BIST_BM", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_CLK", "A_BIST_CLK",
                    "B_ADDR", "B_DIN", "B_BM", "B_MEN", "B_WEN", "B_REN", "B_DLY", "B_BIST_EN", "B_BIST_ADDR",
                    "B_BIST_DIN", "B_BIST_BM", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN", "B_CLK", "B_BIST_CLK"}
    layout = read_dump(dump_path)
    new = read_verilog(new_path, cells)

    plain = {inst: inst.replace("\\", "") for inst in layout.insts}
    by_plain = {name: inst for inst, name in plain.items()}
    layout_values, layout_drivers = simulate(layout, cells, macro_inputs, lambda inst: plain[inst])
    new_values, new_drivers = simulate(new, cells, macro_inputs, lambda inst: inst)

    # nets of the layout by value, and the loads of each
    layout_loads = layout.loads()
    by_value = collections.defaultdict(list)
    for net, value in layout_values.items():
        if net.startswith("1'b"):
            continue
        by_value[value].append(net)

    def sequential(netlist, inst):
        master = netlist.insts[inst]
        return master.startswith("RM_") or cells[master].kind != "comb"

    # ENDPOINTS
    # Every input of a register, clock gate or macro but clocks and scan
    # pins, and every output port but the scan outputs. The layout's clock
    # gates take scan_en at SCE where synthesis ties it low, so SCE is left to
    # the scan checks too.
    def endpoints(netlist):
        result = {}
        for inst, master in netlist.insts.items():
            if not sequential(netlist, inst):
                continue
            for pin, net in netlist.pins[inst].items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if master.startswith("RM_"):
                    if base not in macro_inputs or base.endswith("CLK"):
                        continue
                elif pin not in cells[master].inputs or pin in ("CLK", "SCD", "SCE"):
                    continue
                result[(inst, pin)] = net
        for port, (net, direction) in netlist.ports.items():
            if direction == "output":
                result[("port", port)] = net
        return result

    layout_endpoints = endpoints(layout)
    new_endpoints = endpoints(new)
    new_registers = [inst for inst in new.insts if sequential(new, inst) and layout_name(inst) not in layout.insts]
    gone = [plain[inst] for inst in layout.insts if sequential(layout, inst) and cells.get(layout.insts[inst])
            and cells[layout.insts[inst]].kind in ("ff", "gate") and plain[inst] not in new.insts]
    gone = [name for name in gone if not name.startswith("scan_lockup")]
    if gone:
        fail(f"registers of the layout that the new netlist lacks: {gone[:10]}")
    changed = []
    for (inst, pin), net in sorted(new_endpoints.items()):
        if inst == "port" and pin.startswith("scan_out"):
            continue
        key = ("port", pin) if inst == "port" else (layout_name(inst), pin)
        if key not in layout_endpoints:
            if inst != "port" and layout_name(inst) in layout.insts:
                fail(f"{inst}/{pin}: no such pin in the layout")
            continue
        if new_values.get(net, 0) != layout_values.get(layout_endpoints[key], 0):
            changed.append(((inst, pin), key))
    print(f"eco: {len(changed)} changed endpoints, {len(new_registers)} new registers")
    for (inst, pin), key in changed[:int(__import__("os").environ.get("ECO_SHOW", "0"))]:
        print(f"eco: changed {inst}/{pin}")

    # CONES
    added = {}              # new instance -> (master, {pin: layout net})
    new_nets = set()
    net_of = {}             # new netlist net -> layout net
    choices = {}            # layout net -> other layout nets of the same value
    counter = collections.Counter()

    def fresh(kind):
        counter[kind] += 1
        return f"{prefix}_{kind}_{counter[kind]}"

    for inst in new_registers:
        name = layout_name(inst)
        master = new.insts[inst]
        added[name] = (SCAN_FLOP.get(master, master), {})
        for pin in cells[master].outputs:
            if pin in new.pins[inst]:
                net_name = fresh("net")
                new_nets.add(net_name)
                net_of[new.pins[inst][pin]] = net_name
                added[name][1][pin] = net_name

    def candidates(value):
        return [net for net in by_value.get(value, []) if net in layout_loads or net in layout_drivers
                or any(net == port_net for port_net, _ in layout.ports.values())]

    def build(net):
        if net in net_of:
            return net_of[net]
        if net in ("1'b0", "1'b1"):
            master, pin = TIES[int(net[-1])]
            inst = fresh("tie")
            net_name = fresh("net")
            new_nets.add(net_name)
            added[inst] = (master, {pin: net_name})
            net_of[net] = net_name
            return net_name
        value = new_values.get(net)
        if value is None:
            fail(f"{net}: no value")
        driver = new_drivers.get(net)
        master = new.insts.get(driver, "")
        is_tie = master in ("sg13g2_tielo", "sg13g2_tiehi")
        found = [] if is_tie else candidates(value)
        if found:
            found.sort(key=lambda item: (len(layout_loads.get(item, [])), item))
            net_of[net] = found[0]
            choices[found[0]] = found
            return found[0]
        inverted = [] if is_tie else candidates(MASK ^ value)
        if inverted:
            inverted.sort(key=lambda item: (len(layout_loads.get(item, [])), item))
            inst = fresh("inv")
            net_name = fresh("net")
            new_nets.add(net_name)
            added[inst] = (INVERTER, {"A": inverted[0], "Y": net_name})
            choices[inverted[0]] = inverted
            net_of[net] = net_name
            return net_name
        if driver is None:
            fail(f"{net}: not driven in the new netlist and not in the layout")
        inst = fresh("cell")
        net_name = fresh("net")
        new_nets.add(net_name)
        net_of[net] = net_name
        pins = {}
        for pin, pin_net in new.pins[driver].items():
            if pin in cells[master].outputs:
                if pin_net == net:
                    pins[pin] = net_name
            else:
                pins[pin] = build(pin_net)
        added[inst] = (master, pins)
        return net_name

    reconnect = {}
    for (inst, pin), key in changed:
        target = build(new_endpoints[(inst, pin)])
        if key[0] == "port":
            fail(f"output port {pin} changed: ports are not patched")
        reconnect[key] = target
    for inst in new_registers:
        name = layout_name(inst)
        master = new.insts[inst]
        for pin, net in new.pins[inst].items():
            if pin in cells[master].inputs and pin != "CLK":
                added[name][1][pin] = build(net)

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
    port_nets = {net for net, _ in layout.ports.values()}
    removed = set()
    queue = collections.deque(layout.insts)
    while queue:
        inst = queue.popleft()
        master = layout.insts[inst]
        if inst in removed or master.startswith("RM_") or master not in cells:
            continue
        cell = cells[master]
        if cell.kind != "comb" or not cell.outputs:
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
        place[inst] = anchor
    for _ in range(60):
        for inst in added:
            spots = [place[other] for other in neighbours[inst] if place.get(other) is not None]
            if spots:
                place[inst] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    # nearest copy of each shared net, now that places are known
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest(net, spot):
        group = choices.get(net)
        if not group or len(group) == 1:
            return net
        def cost(candidate):
            driver = layout_drivers.get(candidate)
            where = layout.location.get(driver) if driver else None
            return (distance(where, spot) if where else 10 ** 9, len(layout_loads.get(candidate, [])))
        return min(group, key=cost)

    for inst, (master, pins) in added.items():
        for pin in list(pins):
            if pin in cells[master].inputs:
                pins[pin] = nearest(pins[pin], place[inst])
    for key in list(reconnect):
        reconnect[key] = nearest(reconnect[key], layout.location[key[0]])

    # CLOCKS AND SCAN
    # A new register takes the leaf that clocks the registers that share its
    # clock net in the new netlist, the nearest one with room, and follows a
    # register of that leaf in its scan chain.
    clock_loads = collections.defaultdict(list)
    for inst, pins in layout.pins.items():
        master = layout.insts[inst]
        if master in cells and cells[master].kind in ("ff", "gate", "latch") and "CLK" in pins:
            clock_loads[pins["CLK"]].append(inst)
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

    leaves_used = []
    followers = collections.defaultdict(list)
    for inst in new_registers:
        name = layout_name(inst)
        master, pins = added[name]
        clock = new.pins[inst]["CLK"]
        mates = [other for other, other_pins in new.pins.items()
                 if other_pins.get("CLK") == clock and other != inst and layout_name(other) in layout.insts
                 and cells[new.insts[other]].kind == "ff"]
        leaves = {layout.pins[layout_name(other)]["CLK"] for other in mates}
        if not leaves:
            fail(f"{inst}: no register of the layout shares its clock")

        def centre(leaf):
            sinks = clock_loads[leaf]
            return (sum(layout.location[s][0] for s in sinks) / len(sinks),
                    sum(layout.location[s][1] for s in sinks) / len(sinks))

        roomy = [leaf for leaf in sorted(leaves) if len(clock_loads[leaf]) + taken[leaf] < LEAF_FANOUT
                 and any("SCD" in layout.pins[s] and scan_consumer(s) for s in clock_loads[leaf])]
        if not roomy:
            fail(f"{inst}: every leaf of its clock has {LEAF_FANOUT} sinks or more")
        leaf = min(roomy, key=lambda item: distance(centre(item), place[name]))
        taken[leaf] += 1
        pins["CLK"] = leaf
        leaves_used.append((name, leaf, len(clock_loads[leaf]) + taken[leaf]))
        place[name] = tuple((a + b) / 2 for a, b in zip(place[name], centre(leaf)))
        flops = sorted((s for s in clock_loads[leaf] if "SCD" in layout.pins[s] and scan_consumer(s)),
                       key=lambda s: (distance(layout.location[s], place[name]), s))
        if not flops:
            fail(f"{inst}: no scan flop on leaf {leaf} to follow")
        followers[flops[0]].append(name)
        pins["SCE"] = layout.pins[flops[0]]["SCE"]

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
        for (inst, pin), key in changed:
            out.write(f"endpoint {inst}/{pin}\n")
    print(open(report_path).read().split("added ")[0].strip())


if __name__ == "__main__":
    main()
