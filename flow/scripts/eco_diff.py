#!/usr/bin/env python3
"""Patch of a routed database towards a resynthesized netlist.

Nets of both designs are compared by bit-parallel simulation from equal
values at equally named registers, ports and macro outputs, so that the
changed logic is found whatever synthesis named its gates.
"""
import argparse
import collections
import hashlib
import math
import random
import re
import sys

ROUND_BITS = 4096


# liberty: pins, functions, flops, latches and clock gates
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        group = None
        depth = 0
        levels = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        for line in text.split("\n"):
            start = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if start:
                kind, name = start.group(1), start.group(2).strip()
                depth += 1
                if kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None, "gate": False}
                    cells[name] = cell
                    levels[depth] = "cell"
                elif kind in ("pin", "bus") and cell is not None and levels.get(depth - 1) == "cell":
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][name] = pin
                    levels[depth] = "pin"
                elif kind in ("ff", "latch") and cell is not None and levels.get(depth - 1) == "cell":
                    group = {"vars": [part.strip() for part in name.split(",")]}
                    cell[kind] = group
                    levels[depth] = kind
                else:
                    levels[depth] = kind
            elif "{" in line:
                depth += 1
                levels[depth] = "other"
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and attribute.group(1) == "default_max_fanout" and depth == 1:
                cells.setdefault("@max_fanout", float(attribute.group(2)))
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                here = levels.get(depth)
                if here == "cell" and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif here == "pin" and key in ("direction", "function", "state_function"):
                    pin["function" if key == "state_function" else key] = value
                elif here == "pin" and key == "clock":
                    pin["clock"] = value == "true"
                elif here in ("ff", "latch"):
                    group[key] = value
            for _ in range(line.count("}")):
                levels.pop(depth, None)
                depth -= 1
                if depth <= 1:
                    cell = None
    return cells


# boolean expressions of liberty, evaluated on integers as bit vectors
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = parse_or()
    return tree


def expression_vars(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= expression_vars(child)
    return found


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Library:
    def __init__(self, liberty):
        self.max_fanout = liberty.pop("@max_fanout", None)
        self.cells = liberty
        self.trees = {}
        self.kinds = {}
        for name, cell in liberty.items():
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            if cell["gate"]:
                kind = "gate"
            elif cell["ff"] is not None:
                kind = "flop"
            elif cell["latch"] is not None:
                kind = "latch"
            elif not outputs:
                kind = "physical"
            elif all(cell["pins"][pin]["function"] in ("0", "1") for pin in outputs):
                kind = "tie"
            else:
                kind = "comb"
            self.kinds[name] = kind
            for pin in outputs:
                function = cell["pins"][pin]["function"]
                if function:
                    self.trees[name, pin] = parse_expression(function)
            for group in ("ff", "latch"):
                if cell[group] is not None:
                    for key in ("next_state", "clear", "preset", "data_in", "enable"):
                        if key in cell[group]:
                            self.trees[name, "@" + key] = parse_expression(cell[group][key])

    def kind(self, master):
        return self.kinds.get(master, "macro")

    def is_clock(self, master, pin):
        cell = self.cells.get(master)
        return cell is not None and pin in cell["pins"] and cell["pins"][pin]["clock"]

    def signature(self, master):
        # cells of one function, whatever their drive strength
        cell = self.cells[master]
        return tuple(sorted((pin, cell["pins"][pin]["function"]) for pin in cell["pins"]
                            if cell["pins"][pin]["direction"] == "output"))

    def is_buffer(self, master):
        if self.kind(master) != "comb":
            return None
        outputs = [key for key in self.trees if key[0] == master and not key[1].startswith("@")]
        if len(outputs) != 1:
            return None
        tree = self.trees[outputs[0]]
        if tree[0] == "var":
            return ("buffer", outputs[0][1], tree[1])
        if tree[0] == "not" and tree[1][0] == "var":
            return ("inverter", outputs[0][1], tree[1][1])
        return None


# connectivity dump: instances with places, their pins, and the ports
class Design:
    def __init__(self, library):
        self.library = library
        self.real = {}
        self.masters = {}
        self.places = {}
        self.pins = {}
        self.ports = {}

    @classmethod
    def read(cls, path, library, exclude=()):
        # A flat netlist written and read again escapes the slash of a kept
        # module's cells; names are compared without that escape. Excluded
        # cells, such as spare cells, take no part in the comparison.
        design = cls(library)
        current = None

        def plain(name):
            canonical = name.replace("\\/", "/")
            if canonical != name:
                design.real[canonical] = name
            return canonical

        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                current = plain(fields[1])
                if any(current.startswith(prefix) for prefix in exclude):
                    current = None
                    continue
                design.masters[current] = fields[2]
                design.places[current] = (int(fields[3]), int(fields[4]))
                design.pins[current] = {}
            elif fields[0] == "P" and current is not None:
                design.pins[current][fields[1]] = (fields[2], plain(fields[3]))
            elif fields[0] == "B":
                design.ports[fields[1]] = (fields[2], plain(fields[3]))
        design.index()
        return design

    def name(self, name):
        return self.real.get(name, name)

    def copy(self):
        other = Design(self.library)
        other.real = dict(self.real)
        other.masters = dict(self.masters)
        other.places = dict(self.places)
        other.pins = {inst: dict(pins) for inst, pins in self.pins.items()}
        other.ports = dict(self.ports)
        other.index()
        return other

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "in":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if direction == "out":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def kind(self, inst):
        return self.library.kind(self.masters[inst])

    def nets(self):
        return set(self.driver) | set(self.loads)

    def place_of_net(self, net):
        driver = self.driver.get(net)
        if driver and driver[0] != "port":
            return self.places[driver[0]]
        return None

    def through_buffers(self, net):
        # the net at the driving end of a chain of buffers
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            inst, _ = driver
            shape = self.library.is_buffer(self.masters[inst])
            if shape is None or shape[0] != "buffer" or shape[2] not in self.pins[inst]:
                return net
            net = self.pins[inst][shape[2]][1]

    def source(self, net):
        # the register, macro, gate or port behind a net through buffers and
        # inverters, with the parity of the inversions
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "port":
                return ("port", pin, inverted)
            kind = self.kind(inst)
            if kind in ("flop", "latch", "macro", "gate"):
                return (inst, pin, inverted)
            shape = self.library.is_buffer(self.masters[inst]) if kind == "comb" else None
            if shape is None or shape[2] not in self.pins[inst]:
                return None
            inverted ^= shape[0] == "inverter"
            net = self.pins[inst][shape[2]][1]
        return None

    def tree_loads(self, net):
        # the pins that a net reaches through buffers
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, []):
                if inst != "port":
                    if self.kind(inst) == "physical":
                        continue
                    shape = self.library.is_buffer(self.masters[inst])
                    if shape is not None and shape[0] == "buffer":
                        pending.extend(out for _, (direction, out) in self.pins[inst].items() if direction == "out")
                        continue
                found.append((inst, pin))
        return found

    def origin(self, net):
        # the source behind a net, if it is no logic
        root = self.through_buffers(net)
        driver = self.driver.get(root)
        if driver is None:
            return ("open",)
        inst, pin = driver
        if inst == "port":
            return ("port", pin)
        kind = self.kind(inst)
        if kind == "tie":
            return ("tie", self.library.trees[self.masters[inst], pin][1])
        if kind in ("flop", "latch", "macro", "gate"):
            return ("cell", inst, pin)
        return None


# bit-parallel simulation from named sources
class Simulation:
    # Rounds of patterns: plain, mostly low, mostly high, and with the upper
    # bits of every bus at 0, so that address decoders and wide conditions
    # are reached as well.
    ROUNDS = ("plain", "low", "high", "small", "plain", "smaller")

    def __init__(self, seed, holds):
        self.seed = seed
        self.holds = holds
        self.width = ROUND_BITS * len(self.ROUNDS)
        self.mask = (1 << self.width) - 1
        self.cache = {}

    def value(self, name):
        if name in self.cache:
            return self.cache[name]
        digest = hashlib.sha256(f"{self.seed}:{name}".encode()).digest()
        generator = random.Random(digest)
        index = re.findall(r"\[(\d+)\\?\]", name)
        bit = int(index[-1]) if index else None
        value = 0
        for number, kind in enumerate(self.ROUNDS):
            word = generator.getrandbits(ROUND_BITS)
            if kind == "low":
                word &= generator.getrandbits(ROUND_BITS) & generator.getrandbits(ROUND_BITS)
            elif kind == "high":
                word |= generator.getrandbits(ROUND_BITS) | generator.getrandbits(ROUND_BITS)
            elif kind == "small" and bit is not None and bit >= 6:
                word = 0
            elif kind == "smaller" and bit is not None and bit >= 4:
                word = 0
            value |= word << (number * ROUND_BITS)
        self.cache[name] = value
        return value

    def run(self, design):
        library = design.library
        values = {}
        mask = self.mask
        constants = {}
        for port, level in self.holds.items():
            constants[port] = mask if level else 0

        def source_value(net):
            driver = design.driver.get(net)
            if driver is None:
                return 0
            inst, pin = driver
            if inst == "port":
                if pin in constants:
                    return constants[pin]
                return self.value("port:" + pin)
            kind = design.kind(inst)
            master = design.masters[inst]
            if kind in ("flop", "latch"):
                state = self.value("reg:" + inst)
                cell = library.cells[master]
                names = cell["ff"]["vars"] if kind == "flop" else cell["latch"]["vars"]
                tree = library.trees.get((master, pin))
                if tree is None:
                    return self.value(f"pin:{inst}/{pin}")
                return evaluate(tree, {names[0]: state, names[1]: ~state & mask}, mask)
            if kind == "gate":
                return self.value("gate:" + inst)
            if kind == "macro":
                return self.value(f"pin:{inst}/{pin}")
            return None

        def compute(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                start = source_value(current)
                if start is not None:
                    values[current] = start
                    stack.pop()
                    continue
                inst, pin = design.driver[current]
                master = design.masters[inst]
                tree = library.trees[master, pin]
                missing = []
                inputs = {}
                for name in expression_vars(tree):
                    if name not in design.pins[inst]:
                        inputs[name] = 0
                        continue
                    source = design.pins[inst][name][1]
                    if source in values:
                        inputs[name] = values[source]
                    else:
                        missing.append(source)
                if missing:
                    if len(stack) > 4 * len(design.masters) + 10:
                        sys.exit(f"combinational loop through {current}")
                    stack.extend(missing)
                    continue
                values[current] = evaluate(tree, inputs, mask)
                stack.pop()
            return values[net]

        return compute, values


def clock_enable(design, net, compute, mask):
    # The clock gates on the way from a clock pin to its port, as one
    # enable, so that registers compare however synthesis grouped them.
    enable = mask
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            return enable, None
        if driver[0] == "port":
            return enable, driver[1]
        inst, _ = driver
        pins = design.pins[inst]
        master = design.masters[inst]
        if design.kind(inst) == "gate":
            opened = 0
            clock = None
            for pin, (direction, source) in pins.items():
                if direction != "in":
                    continue
                if design.library.is_clock(master, pin):
                    clock = source
                else:
                    opened |= compute(source)
            enable &= opened
            if clock is None:
                return enable, None
            net = clock
            continue
        shape = design.library.is_buffer(master) if design.kind(inst) == "comb" else None
        if shape is None or shape[2] not in pins:
            return enable, None
        net = pins[shape[2]][1]
    return enable, None


def sink_values(design, compute, simulation, skip_ports):
    # what each register, macro and output port receives; a register's next
    # state is taken through the clock gates that enable it
    library = design.library
    mask = simulation.mask
    sinks = {}
    enables = {}

    def enable_of(net):
        if net not in enables:
            enables[net] = clock_enable(design, net, compute, mask)
        return enables[net]

    # ports that clock registers; macro pins behind them are clocks too
    clock_ports = set()
    for inst, pins in design.pins.items():
        if design.kind(inst) == "flop":
            for pin, (direction, net) in pins.items():
                if library.is_clock(design.masters[inst], pin):
                    clock_ports.add(enable_of(net)[1])
    clock_ports.discard(None)

    for inst, pins in design.pins.items():
        kind = design.kind(inst)
        master = design.masters[inst]
        if kind in ("flop", "latch"):
            enable = mask
            if kind == "flop":
                clocks = [net for pin, (direction, net) in pins.items() if library.is_clock(master, pin)]
                if clocks:
                    enable = enable_of(clocks[0])[0]
            for key in ("next_state", "clear", "preset", "data_in", "enable"):
                tree = library.trees.get((master, "@" + key))
                if tree is None:
                    continue
                inputs = {}
                for name in expression_vars(tree):
                    inputs[name] = compute(pins[name][1]) if name in pins else 0
                value = evaluate(tree, inputs, mask)
                if key == "next_state" and enable != mask:
                    state = simulation.value("reg:" + inst)
                    value = (value & enable) | (state & ~enable & mask)
                sinks[f"{inst}:{key}"] = value
        elif kind == "macro":
            for pin, (direction, net) in pins.items():
                if direction != "in":
                    continue
                enable, port = enable_of(net)
                if port in clock_ports:
                    sinks[f"{inst}/{pin}"] = enable
                else:
                    sinks[f"{inst}/{pin}"] = compute(net)
    for port, (direction, net) in design.ports.items():
        if direction != "in" and port.split("[")[0] not in skip_ports:
            sinks["port:" + port] = compute(net)
    return sinks


def sink_pin(design, key):
    # the input pin whose net a sink's function is read from
    if key.startswith("port:"):
        return ("port", key[5:])
    if ":" in key and "/" not in key.rsplit(":", 1)[1]:
        inst, what = key.rsplit(":", 1)
        pin = {"next_state": "D", "clear": "RESET_B", "preset": "SET_B", "data_in": "D", "enable": "GATE"}[what]
        return (inst, pin)
    inst, pin = key.rsplit("/", 1)
    return (inst, pin)


def net_of(design, place):
    inst, pin = place
    if inst == "port":
        return design.ports[pin][1]
    entry = design.pins[inst].get(pin)
    return entry[1] if entry else None


class Patch:
    def __init__(self, start, patched, start_values, patched_values, mask, tag):
        self.start = start
        self.patched = patched
        self.start_values = start_values
        self.patched_values = patched_values
        self.mask = mask
        self.tag = tag
        self.redrive = {}
        self.reconnect = {}
        self.extra_loads = collections.Counter()
        self.max_fanout = start.library.max_fanout
        self.requests = collections.defaultdict(list)
        self.forbid_map = set()
        self.forbid_redrive = set()
        self.mapped = {}
        self.mapped_back = {}
        self.visited = set()
        self.new_cells = {}
        self.new_nets = set()
        self.built = {}
        self.removed = set()
        self.clocks = {}
        self.edits = []
        self.names = set(start.masters) | set(start.nets())

    def constant(self, value):
        return value == 0 or value == self.mask

    def fresh_name(self, name):
        head, _, leaf = name.rpartition("/")
        candidate = (head + "/" if head else "") + self.tag + "_" + leaf.lstrip("\\_")
        base = candidate
        number = 1
        while candidate in self.names:
            candidate = f"{base}_{number}"
            number += 1
        self.names.add(candidate)
        return candidate

    # rectification from a sink back
    def rectify(self, patched_net, start_place):
        key = (patched_net, start_place)
        if key in self.visited:
            return
        self.visited.add(key)
        start_net = net_of(self.start, start_place)
        if start_net is None:
            self.reconnect[start_place] = patched_net
            return
        patched_value = self.patched_values[patched_net]
        if self.start_values[start_net] == patched_value:
            if not self.constant(patched_value):
                return
            if self.start.origin(start_net) == self.patched.origin(patched_net) is not None:
                return
        patched_root = self.patched.through_buffers(patched_net)
        start_root = self.start.through_buffers(start_net)
        patched_driver = self.patched.driver.get(patched_root)
        start_driver = self.start.driver.get(start_root)
        if patched_driver and start_driver and patched_driver[0] != "port" and start_driver[0] != "port":
            patched_inst, patched_pin = patched_driver
            start_inst, start_pin = start_driver
            library = self.start.library
            if (self.patched.kind(patched_inst) == "comb" and self.start.kind(start_inst) == "comb"
                    and start_inst not in self.forbid_map
                    and patched_pin == start_pin
                    and library.signature(self.patched.masters[patched_inst]) == library.signature(self.start.masters[start_inst])
                    and self.mapped.get(patched_inst, start_inst) == start_inst
                    and self.mapped_back.get(start_inst, patched_inst) == patched_inst):
                self.mapped[patched_inst] = start_inst
                self.mapped_back[start_inst] = patched_inst
                for pin, place in self.pair_inputs(patched_inst, start_inst):
                    self.rectify(self.patched.pins[patched_inst][pin][1], place)
                return
        if start_driver and start_driver[0] != "port" and self.start.kind(start_driver[0]) == "comb" \
                and start_root not in self.forbid_redrive:
            self.requests[start_root].append((start_place, patched_root))
        else:
            self.reconnect[start_place] = patched_net

    def decide(self, ignore=()):
        # A net is driven anew only where every pin that it reaches asks for
        # the same function; otherwise the asking pins are moved to new nets.
        for root, asks in self.requests.items():
            places = {place for place, _ in asks}
            values = {self.patched_values[patched] for _, patched in asks}
            loads = {place for place in self.start.tree_loads(root) if place[0] not in ignore}
            driver = self.start.driver.get(root)
            comb = driver is not None and driver[0] != "port" and \
                (self.start.kind(driver[0]) == "comb" or driver[0] in ignore)
            if comb and len(values) == 1 and loads <= places:
                self.redrive[root] = asks[0][1]
                # The layout's repair puts buffers into a module, and a
                # replaced module loses them, so a pin behind one moves to
                # the net driven anew.
                for place, patched in asks:
                    if place[0] not in ignore and self.behind(place, root, ignore):
                        self.reconnect[place] = patched
            else:
                for place, patched in asks:
                    if place[0] not in ignore:
                        self.reconnect[place] = patched

    def behind(self, place, root, cells):
        # whether a buffer of cells lies between root and the pin at place
        net = net_of(self.start, place)
        while net is not None and net != root:
            driver = self.start.driver.get(net)
            if driver is None or driver[0] == "port":
                return False
            if driver[0] in cells:
                return True
            shape = self.start.library.is_buffer(self.start.masters[driver[0]])
            if shape is None or shape[0] != "buffer" or shape[2] not in self.start.pins[driver[0]]:
                return False
            net = self.start.pins[driver[0]][shape[2]][1]
        return False

    def pair_inputs(self, patched_inst, start_inst):
        # like pins pair by name, unless a swap of pins that the function
        # allows matches them by signature
        patched_pins = {pin: net for pin, (direction, net) in self.patched.pins[patched_inst].items() if direction == "in"}
        start_pins = {pin: net for pin, (direction, net) in self.start.pins[start_inst].items() if direction == "in"}
        master = self.start.masters[start_inst]
        pairs = {}
        taken = set()
        for pin, net in patched_pins.items():
            if pin in start_pins and self.start_values[start_pins[pin]] == self.patched_values[net]:
                pairs[pin] = pin
                taken.add(pin)
        for pin, net in patched_pins.items():
            if pin in pairs:
                continue
            for other, other_net in start_pins.items():
                if other in taken or other == pin or other not in patched_pins:
                    continue
                if self.start_values[other_net] == self.patched_values[net] and swappable(self.start.library, master, pin, other):
                    pairs[pin] = other
                    taken.add(other)
                    break
        for pin in patched_pins:
            if pin not in pairs:
                pairs[pin] = pin
        if sorted(pairs.values()) != sorted(patched_pins):
            pairs = {pin: pin for pin in patched_pins}
        return [(pin, (start_inst, pairs[pin])) for pin in patched_pins]

    # nets that change function once the patch is in
    def tainted(self):
        start = self.start
        pending = list(self.redrive)
        for (inst, pin) in self.reconnect:
            if inst != "port":
                for _, (direction, net) in start.pins[inst].items():
                    if direction == "out":
                        pending.append(net)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in start.loads.get(net, []):
                if inst == "port" or start.kind(inst) != "comb":
                    continue
                for _, (direction, out) in start.pins[inst].items():
                    if direction == "out":
                        pending.append(out)
        return seen

    def index_available(self, leaving=()):
        self.taint = self.tainted()
        for inst in leaving:
            for _, (direction, net) in self.start.pins[inst].items():
                if direction == "out":
                    self.taint.add(net)
        self.available = collections.defaultdict(list)
        for net in self.start.nets():
            if net in self.taint:
                continue
            driver = self.start.driver.get(net)
            if driver is None:
                continue
            if driver[0] != "port":
                kind = self.start.kind(driver[0])
                if kind == "gate":
                    continue
            self.available[self.start_values[net]].append(net)

    def choose(self, patched_net, anchor):
        value = self.patched_values[patched_net]
        patched_root = self.patched.through_buffers(patched_net)
        driver = self.patched.driver.get(patched_root)
        want_tie = driver is not None and driver[0] != "port" and self.patched.kind(driver[0]) == "tie"
        candidates = []
        for net in self.available.get(value, []):
            start_driver = self.start.driver[net]
            is_tie = start_driver[0] != "port" and self.start.kind(start_driver[0]) == "tie"
            if self.constant(value) and not (want_tie and is_tie):
                continue
            candidates.append(net)
        if not candidates:
            return None

        # Logic never reads the net of a port, only that beyond the port's
        # buffer. Then come nets that carry the same register or port through
        # buffers and inverters, because equal patterns alone can hide a rare
        # difference. The layout's repair renames and splits such trees, so
        # that the name no longer finds them. Then nets with room under the
        # fanout limit, the same name, and the nearest.
        source = self.patched.source(patched_net)

        def rank(net):
            port = 1 if self.start.driver[net][0] == "port" or \
                any(place[0] == "port" for place in self.start.loads.get(net, [])) else 0
            traced = 0 if source is not None and self.start.source(net) == source else 1
            full = 0
            if self.max_fanout is not None and self.fanout(net) + 1 > self.max_fanout:
                full = 1
            named = 0 if net == patched_net else 1
            place = self.start.place_of_net(net)
            distance = math.dist(place, anchor) if place and anchor else 0
            return (port, traced, full, named, distance, net)
        return min(candidates, key=rank)

    def fanout(self, net):
        loads = [place for place in self.start.loads.get(net, [])
                 if place[0] == "port" or self.start.kind(place[0]) != "physical"]
        return len(loads) + self.extra_loads[net]

    def anchor_of(self, patched_net, depth=3):
        # where the unique start nets of a cone lie
        points = []
        pending = [(patched_net, 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found = [candidate for candidate in self.available.get(self.patched_values[net], [])
                     if self.start.place_of_net(candidate)]
            if 0 < len(found) <= 2 and not self.constant(self.patched_values[net]):
                points.extend(self.start.place_of_net(candidate) for candidate in found)
                continue
            driver = self.patched.driver.get(net)
            if level >= depth or driver is None or driver[0] == "port":
                continue
            for pin, (direction, source) in self.patched.pins[driver[0]].items():
                if direction == "in" and not self.start.library.is_clock(self.patched.masters[driver[0]], pin):
                    pending.append((source, level + 1))
        if not points:
            return self.centre
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # start nets that carry the functions of patched nets
    def build(self, patched_net, anchor, into=None):
        # New nets are shared; a start net is chosen again for each load, so
        # that loads spread over nets with room.
        patched_root = self.patched.through_buffers(patched_net)
        if into is None:
            for key in (patched_net, patched_root):
                if self.built.get(key) in self.new_nets or self.built.get(key) in self.redrive:
                    return self.built[key]
        driver = self.patched.driver.get(patched_root)
        if driver is None:
            sys.exit(f"patched net {patched_root} has no driver")
        inst, pin = driver
        result = None
        if into is None:
            result = self.choose(patched_root, anchor)
        if result is None and inst == "port":
            result = self.start.ports[pin][1]
        elif result is None and self.patched.kind(inst) in ("flop", "latch", "macro", "gate"):
            result = self.existing_output(inst, pin)
        if result is None or into is not None:
            if result is not None:
                master = self.buffer_master
                # a bus bit's brackets would make the cell's name an escaped one,
                # which the extraction then fails to match to the layout
                name = self.fresh_name(re.sub(r"[\\\[\]]", "_", patched_root) + "_buffer")
                self.create_cell(name, master, None)
                self.connect(name, "A", result)
                self.connect(name, "X", into)
                return into
            if self.patched.kind(inst) not in ("comb", "tie"):
                sys.exit(f"patched net {patched_root} comes from {inst} ({self.patched.masters[inst]}), which the start lacks")
            name = self.fresh_name(inst)
            self.create_cell(name, self.patched.masters[inst], inst)
            output = into if into is not None else self.create_net(patched_root)
            self.built[patched_root] = output
            for other, (direction, net) in self.patched.pins[inst].items():
                if direction == "out" and other != pin:
                    continue
                if direction == "out":
                    self.connect(name, other, output)
                else:
                    self.connect(name, other, self.build(net, anchor))
            result = output
        self.built[patched_root] = result
        self.built[patched_net] = result
        return result

    def existing_output(self, patched_inst, pin):
        if patched_inst in self.start.masters:
            entry = self.start.pins[patched_inst].get(pin)
            if entry:
                return entry[1]
            net = self.create_net(f"{patched_inst}_{pin}")
            self.connect(patched_inst, pin, net)
            return net
        if patched_inst not in self.new_cells:
            self.add_register(patched_inst)
        entry = self.new_pins[patched_inst].get(pin)
        if entry is None:
            net = self.create_net(f"{patched_inst}_{pin}")
            self.connect(patched_inst, pin, net)
            return net
        return entry

    def add_register(self, patched_inst):
        kind = self.patched.kind(patched_inst)
        if kind not in ("flop", "latch"):
            sys.exit(f"{patched_inst} ({self.patched.masters[patched_inst]}) is new, and only new registers and logic can be added")
        self.create_cell(patched_inst, self.patched.masters[patched_inst], patched_inst, register=True)
        self.names.add(patched_inst)
        outputs = {}
        for pin, (direction, net) in self.patched.pins[patched_inst].items():
            if direction == "out":
                outputs[pin] = self.create_net(net)
                self.connect(patched_inst, pin, outputs[pin])
        self.new_pins[patched_inst] = outputs

        # The clock is named by its port or gate, as the patched netlist has
        # it, and is in place while the patch is simulated, so that a gated
        # register compares with its enable.
        for pin, (direction, net) in self.patched.pins[patched_inst].items():
            if self.start.library.is_clock(self.patched.masters[patched_inst], pin):
                root = clock_root(self.patched, net)
                if root is None:
                    sys.exit(f"no clock source found for {patched_inst}")
                self.clocks[patched_inst] = (pin, root)
        self.pending_registers.append(patched_inst)

    def create_cell(self, name, master, source, register=False):
        self.new_cells[name] = (master, source)
        self.edits.append(("cell", name, master, "register" if register else "logic"))

    def create_net(self, hint):
        name = self.fresh_name(hint)
        self.new_nets.add(name)
        self.edits.append(("net", name))
        return name

    def connect(self, inst, pin, net):
        if net not in self.new_nets:
            self.extra_loads[net] += 1
        self.edits.append(("connect", inst, pin, net))


def gate_registers(design):
    # the registers behind each clock gate, through buffers and inverters
    found = {}
    for inst in design.masters:
        if design.kind(inst) != "gate":
            continue
        registers = set()
        pending = [net for _, (direction, net) in design.pins[inst].items() if direction == "out"]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in design.loads.get(net, []):
                if load == "port":
                    continue
                kind = design.kind(load)
                if kind in ("flop", "latch", "macro"):
                    registers.add(load)
                elif kind == "comb" and design.library.is_buffer(design.masters[load]):
                    pending.extend(out for _, (direction, out) in design.pins[load].items() if direction == "out")
        found[inst] = registers
    return found


def align_gates(start, patched, report):
    # Synthesis numbers the clock gates that it infers, and the numbers move
    # with any change. A gate of the patched netlist takes the name of the
    # start's gate that clocks the most of the same registers.
    start_gates = gate_registers(start)
    patched_gates = gate_registers(patched)
    pairs = []
    for name, registers in patched_gates.items():
        for other, other_registers in start_gates.items():
            shared = len(registers & other_registers)
            if shared:
                pairs.append((-shared / len(registers | other_registers), name, other))
    renames = {}
    taken = set()
    for score, name, other in sorted(pairs):
        if name in renames or other in taken or -score < 0.5:
            continue
        renames[name] = other
        taken.add(other)
    matched = set(renames)
    renames = {name: other for name, other in renames.items() if name != other}
    for name in patched_gates:
        if name not in matched and name in taken:
            renames[name] = name + "_patched"
    if renames:
        for table in (patched.masters, patched.places, patched.pins):
            moved = {name: table.pop(name) for name in renames if name in table}
            for name, value in moved.items():
                table[renames[name]] = value
        patched.index()
        print(f"clock gates renamed as in the start: {len(renames)}", file=report)
    unmatched = sorted(name for name in patched_gates if renames.get(name, name) not in start_gates)
    if unmatched:
        print(f"clock gates new in the patched netlist: {' '.join(unmatched)}", file=report)


def verilog_name(item):
    item = item.strip()
    if item.startswith("\\"):
        return item[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return item


def read_modules(path):
    # modules of a synthesized netlist: ports with their bits, bodies, and
    # the instances of each
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            direction, high, low, names = declaration.groups()
            for port in names.split(","):
                port = port.strip()
                if high is None:
                    ports[port] = (direction, [None])
                else:
                    high, low = int(high), int(low)
                    step = -1 if high >= low else 1
                    ports[port] = (direction, list(range(high, low + step, step)))
        modules[name] = {"ports": ports, "body": body, "text": match.group(0)}
    for name, module in modules.items():
        module["instances"] = {}
        for other in modules:
            if other == name:
                continue
            for found in re.finditer(r"^\s*" + re.escape(other) + r"\s+(\\\S+|\w+)\s*\(", module["body"], re.M):
                start = found.end()
                depth = 1
                position = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(module["body"][position], 0)
                    position += 1
                connections = {}
                for port in re.finditer(r"\.(\w+)\s*\(", module["body"][start:position - 1]):
                    inner_start = start + port.end()
                    depth = 1
                    inner = inner_start
                    while depth:
                        depth += {"(": 1, ")": -1}.get(module["body"][inner], 0)
                        inner += 1
                    connections[port.group(1)] = module["body"][inner_start:inner - 1].strip()
                module["instances"][verilog_name(found.group(1))] = (other, connections)
    return modules


def instance_ports(modules, module_name, connections):
    # each port bit of an instance with its net, in the database's naming
    bits = {}
    for port, expression in connections.items():
        direction, indices = modules[module_name]["ports"][port]
        if expression.startswith("{"):
            items = [item for item in expression.strip("{} ").split(",")]
        else:
            items = [expression]
        for index, item in zip(indices, items):
            if re.fullmatch(r"\s*\d+'[bhd][0-9a-fA-FxzXZ]+\s*", item):
                continue
            bits[port, index] = (direction, verilog_name(item))
    return bits


def changed_modules(start_path, patched_path):
    # instances of kept modules whose contents differ between the netlists
    start_modules = read_modules(start_path)
    patched_modules = read_modules(patched_path)
    found = []
    for name, module in patched_modules.items():
        for inst, (module_name, connections) in module["instances"].items():
            if module_name in start_modules and \
                    start_modules[module_name]["body"] == patched_modules[module_name]["body"]:
                continue
            # a flat start leaves the module to the comparison of cones
            start_parent = start_modules.get(name, {}).get("instances", {})
            if inst not in start_parent:
                continue
            start_module, start_connections = start_parent[inst]
            found.append((inst, instance_ports(start_modules, start_module, start_connections),
                          instance_ports(patched_modules, module_name, connections)))
    return found


def swappable(library, master, first, second):
    cell = library.cells[master]
    for pin, data in cell["pins"].items():
        if data["direction"] != "output" or (master, pin) not in library.trees:
            continue
        tree = library.trees[master, pin]
        names = sorted(expression_vars(tree))
        for bits in range(1 << len(names)):
            values = {name: (bits >> index) & 1 for index, name in enumerate(names)}
            swapped = dict(values)
            swapped[first], swapped[second] = values.get(second, 0), values.get(first, 0)
            if evaluate(tree, values, 1) != evaluate(tree, swapped, 1):
                return False
    return True


def clock_root(design, net):
    # the port or clock gate behind a clock pin, through buffers
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "port":
            return "port " + pin
        if design.kind(inst) == "gate":
            return "gate " + inst
        shape = design.library.is_buffer(design.masters[inst])
        if shape is None:
            return None
        net = design.pins[inst][shape[2]][1]


def apply_edits(start, patch):
    design = start.copy()
    for name in patch.removed:
        del design.masters[name]
        del design.pins[name]
    for edit in patch.edits:
        if edit[0] == "cell":
            design.masters[edit[1]] = edit[2]
            design.pins[edit[1]] = {}
            design.places[edit[1]] = (0, 0)
        elif edit[0] == "connect":
            _, inst, pin, net = edit
            if inst == "port":
                design.ports[pin] = (design.ports[pin][0], net)
                continue
            master = design.masters[inst]
            cell = design.library.cells.get(master)
            if cell and pin in cell["pins"]:
                direction = {"output": "out", "input": "in"}.get(cell["pins"][pin]["direction"], "in")
            else:
                direction = start.pins.get(inst, {}).get(pin, ("in", None))[0]
            design.pins[inst][pin] = (direction, net)
        elif edit[0] == "disconnect":
            _, inst, pin = edit
            if inst == "port":
                design.ports[pin] = (design.ports[pin][0], None)
            elif inst in design.pins:
                design.pins[inst].pop(pin, None)

    # new registers on the root net of their clock, which the buffers of a
    # tree pass unchanged
    for inst, (pin, root) in patch.clocks.items():
        if inst not in design.pins:
            continue
        kind, source = root.split(" ", 1)
        if kind == "port":
            net = start.ports.get(source, (None, None))[1]
        else:
            outputs = [net for _, (direction, net) in start.pins.get(source, {}).items() if direction == "out"]
            net = outputs[0] if outputs else None
        if net is None:
            sys.exit(f"the clock {root} of {inst} is not in the start")
        design.pins[inst][pin] = ("in", net)
    design.index()
    return design


def make_patch(start, patched, simulation, start_values, patched_values, changed, added,
               removed_registers, arguments, forbid_map, forbid_redrive, module=None):
    library = start.library
    patch = Patch(start, patched, start_values, patched_values, simulation.mask, arguments.tag)
    patch.buffer_master = arguments.buffer
    patch.new_pins = {}
    patch.pending_registers = []
    patch.forbid_map = forbid_map
    patch.forbid_redrive = forbid_redrive
    leaving = set()
    if module is not None:
        leaving, asks = module
        for root, place, patched_net in asks:
            patch.requests[root].append((place, patched_net))
    else:
        for key in changed:
            patch.rectify(net_of(patched, sink_pin(patched, key)), sink_pin(start, key))
    patch.decide(ignore=leaving)
    patch.index_available(leaving)

    # where the change lies, for new registers whose inputs tell nothing
    places = [start.places[inst] for inst in leaving]
    places += [start.place_of_net(net) for net in patch.redrive if start.place_of_net(net)]
    places += [start.places[inst] for inst, _ in patch.reconnect if inst != "port"]
    patch.centre = None
    if places:
        patch.centre = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))

    # the old drivers of re-driven nets go, and with them what only they fed
    disconnected = sorted(leaving)
    for net in sorted(patch.redrive):
        inst, pin = start.driver[net]
        if inst not in leaving:
            disconnected.append(inst)
        patch.edits.append(("disconnect", inst, pin))
    for (inst, pin) in sorted(patch.reconnect):
        patch.edits.append(("disconnect", inst, pin))

    for net, patched_net in sorted(patch.redrive.items()):
        patch.build(patched_net, start.place_of_net(net), into=net)
    for place, patched_net in sorted(patch.reconnect.items()):
        inst, pin = place
        anchor = start.places.get(inst)
        patch.connect(inst, pin, patch.build(patched_net, anchor))
    for key in added:
        inst = sink_pin(patched, key)[0]
        if inst != "port" and inst not in patch.new_cells and inst not in start.masters:
            patch.add_register(inst)

    # inputs of new registers, once every register is known
    done = set()
    while patch.pending_registers:
        inst = patch.pending_registers.pop(0)
        if inst in done:
            continue
        done.add(inst)
        master = patched.masters[inst]
        inputs = [(pin, net) for pin, (direction, net) in sorted(patched.pins[inst].items())
                  if direction == "in" and not library.is_clock(master, pin)]
        anchor = None
        for pin, net in inputs:
            anchor = anchor or patch.anchor_of(net)
        for pin, net in inputs:
            patch.connect(inst, pin, patch.build(net, anchor))

    # dead cells: the old drivers and their fan-in, as far as nothing else
    # reads them
    edited = apply_edits(start, patch)
    removed = set(disconnected)
    pending = []
    for inst in disconnected:
        pending.extend(net for _, (direction, net) in start.pins[inst].items() if direction == "in")
    for (inst, pin) in patch.reconnect:
        if inst != "port":
            pending.append(start.pins[inst][pin][1])
    for register in removed_registers:
        removed.add(register)
        pending.extend(net for _, (direction, net) in start.pins[register].items() if direction == "in")

    def live(net):
        for inst, pin in edited.loads.get(net, []):
            if inst in removed or (inst != "port" and edited.kind(inst) == "physical"):
                continue
            return True
        return False

    while pending:
        net = pending.pop()
        driver = edited.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        inst = driver[0]
        if edited.kind(inst) not in ("comb", "tie") or inst in patch.new_cells:
            continue
        if any(live(out) for _, (direction, out) in edited.pins[inst].items() if direction == "out"):
            continue
        removed.add(inst)
        pending.extend(source for _, (direction, source) in edited.pins[inst].items() if direction == "in")

    # diodes on nets that lose every other pin
    for inst in list(removed):
        for pin, (direction, net) in start.pins[inst].items():
            if direction == "out" and net not in patch.redrive:
                for load, _ in start.loads.get(net, []):
                    if load != "port" and start.kind(load) == "physical":
                        removed.add(load)
    patch.removed = removed
    return patch, apply_edits(start, patch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--start-netlist", help="dump of the netlist that the start was built from")
    parser.add_argument("--start-verilog", help="that netlist, for the ports of kept modules")
    parser.add_argument("--patched-verilog", help="the patched netlist, for the ports of kept modules")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in function")
    parser.add_argument("--skip-port", nargs="*", default=[], help="ports, by bus name, left out")
    parser.add_argument("--exclude-prefix", nargs="*", default=[], help="cells of the start left out, by name prefix")
    parser.add_argument("--tag", default="eco")
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = Library(read_liberty(arguments.liberty))
    start = Design.read(arguments.start, library, arguments.exclude_prefix)
    start_design = start
    patched = Design.read(arguments.patched, library)
    holds = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.hold}
    report = open(arguments.report, "w")
    align_gates(start, patched, report)

    simulation = Simulation("first", holds)
    start_compute, start_values = simulation.run(start)
    patched_compute, patched_values = simulation.run(patched)
    start_sinks = sink_values(start, start_compute, simulation, arguments.skip_port)
    patched_sinks = sink_values(patched, patched_compute, simulation, arguments.skip_port)
    for net in start.nets():
        start_compute(net)
    for net in patched.nets():
        patched_compute(net)

    changed = sorted(key for key in patched_sinks if key in start_sinks and patched_sinks[key] != start_sinks[key])
    added = sorted(key for key in patched_sinks if key not in start_sinks)
    dropped = sorted(key for key in start_sinks if key not in patched_sinks)
    print(f"sinks: {len(patched_sinks)} patched, {len(start_sinks)} start; "
          f"{len(changed)} changed, {len(added)} new, {len(dropped)} gone", file=report)
    for key in changed:
        print(f"changed {key}", file=report)
    for key in added:
        print(f"new {key}", file=report)
    for key in dropped:
        print(f"gone {key}", file=report)
    removed_registers = sorted({key.rsplit(":", 1)[0] for key in dropped if ":" in key and "/" not in key.rsplit(":", 1)[1]})
    other_dropped = [key for key in dropped if key.rsplit(":", 1)[0] not in removed_registers]
    if other_dropped:
        sys.exit(f"sinks of the start are missing from the patched netlist: {other_dropped[:10]}")

    # A kept module whose contents changed is replaced whole. Its outputs
    # reach the pins that read them in the start netlist, found by name.
    stages = []
    if arguments.start_netlist:
        start_netlist = Design.read(arguments.start_netlist, library)
        start_netlist_compute, _ = simulation.run(start_netlist)
        for inst, start_ports, patched_ports in changed_modules(arguments.start_verilog, arguments.patched_verilog):
            prefix = inst + "/"
            leaving = {cell for cell in start.masters if cell.startswith(prefix)}
            asks = []
            for bit, (direction, patched_net) in sorted(patched_ports.items(), key=str):
                if direction != "output":
                    continue
                start_net = start_ports[bit][1]
                if patched_net not in patched_values or start_net not in start_netlist.loads and start_net not in start_netlist.driver:
                    sys.exit(f"{inst} port {bit}: net {start_net} or {patched_net} not found")
                # loads behind buffers that the layout took out are followed
                pending = list(start_netlist.loads.get(start_net, []))
                while pending:
                    place = pending.pop()
                    if place[0] != "port" and place[0].startswith(prefix):
                        continue
                    net = None
                    if place[0] == "port":
                        net = net_of(start, place)
                    elif place[0] in start.masters:
                        # the layout may have swapped like pins: the pin that
                        # carries the same function is the one
                        master = start.masters[place[0]]
                        for pin, (direction, candidate) in sorted(start.pins[place[0]].items(), key=lambda item: item[0] != place[1]):
                            if direction == "in" and start_values.get(candidate) == start_netlist_compute(start_net) \
                                    and (pin == place[1] or swappable(library, master, pin, place[1])):
                                net = candidate
                                place = (place[0], pin)
                                break
                        if net is None:
                            sys.exit(f"{inst} port {bit}: no pin of {place[0]} in the start carries {start_net}")
                    if net is None:
                        shape = library.is_buffer(start_netlist.masters[place[0]])
                        if shape is None or shape[0] != "buffer":
                            sys.exit(f"{inst} port {bit}: the start has no pin {place}")
                        for _, (direction, out) in start_netlist.pins[place[0]].items():
                            if direction == "out":
                                pending.extend(start_netlist.loads.get(out, []))
                        continue
                    asks.append((start.through_buffers(net), place, patched_net))
            print(f"module {inst}: {len(leaving)} cells replaced, {len(asks)} pins read its outputs", file=report)
            patch, final = make_patch(start, patched, simulation, start_values, patched_values, [], [],
                                      [], arguments, set(), set(), module=(leaving, asks))
            stages.append(patch)
            start = final
            start_compute, start_values = simulation.run(start)
            start_sinks = sink_values(start, start_compute, simulation, arguments.skip_port)
            for net in start.nets():
                start_compute(net)
        changed = sorted(key for key in patched_sinks if key in start_sinks and patched_sinks[key] != start_sinks[key])
        added = sorted(key for key in patched_sinks if key not in start_sinks)
        print(f"after the modules: {len(changed)} sinks changed, {len(added)} new", file=report)

    # Cells kept by structure and nets driven anew can change what other
    # sinks see. Those found in the cones of sinks that then differ are
    # barred, and the patch is made again.
    forbid_map = set()
    forbid_redrive = set()
    for attempt in range(1, 9):
        patch, final = make_patch(start, patched, simulation, start_values, patched_values, changed, added,
                                  removed_registers, arguments, forbid_map, forbid_redrive)
        final_compute, final_values = simulation.run(final)
        final_sinks = sink_values(final, final_compute, simulation, arguments.skip_port)
        wrong = sorted(key for key in patched_sinks if final_sinks.get(key) != patched_sinks[key])
        print(f"attempt {attempt}: {len(wrong)} sinks differ", file=report)
        if not wrong:
            break
        barred = 0
        for key in wrong:
            pending = [net_of(final, sink_pin(final, key))]
            seen = set()
            while pending:
                net = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net in patch.redrive and net not in forbid_redrive:
                    forbid_redrive.add(net)
                    barred += 1
                driver = final.driver.get(net)
                if driver is None or driver[0] == "port" or final.kind(driver[0]) != "comb":
                    continue
                if driver[0] in patch.mapped_back and driver[0] not in forbid_map:
                    forbid_map.add(driver[0])
                    barred += 1
                pending.extend(source for _, (direction, source) in final.pins[driver[0]].items() if direction == "in")
        if barred == 0:
            sys.exit(f"patch: {len(wrong)} sinks differ after the patch, such as {wrong[:8]}")
    else:
        sys.exit("patch: no consistent patch after 8 attempts")

    stages.append(patch)

    # The simulation reads an open net as 0, which can pass for the wanted
    # signal where it is masked on every pattern, so opens are refused by
    # structure, over every stage.
    def open_nets(design):
        return {net for net, loads in design.loads.items() if net not in design.driver
                and any(inst == "port" or design.kind(inst) != "physical" for inst, _ in loads)}

    opened = sorted(open_nets(final) - open_nets(start_design))
    if opened:
        sys.exit(f"patch leaves {len(opened)} nets with loads and no driver, such as "
                 f"{[(net, final.loads[net][:3]) for net in opened[:8]]}")

    # the patched start, simulated afresh against the patched netlist
    check = Simulation("second", holds)
    final_compute, _ = check.run(final)
    patched_compute, _ = check.run(patched)
    final_sinks = sink_values(final, final_compute, check, arguments.skip_port)
    patched_sinks = sink_values(patched, patched_compute, check, arguments.skip_port)
    wrong = sorted(key for key in patched_sinks if final_sinks.get(key) != patched_sinks[key])
    if wrong:
        sys.exit(f"patch check: {len(wrong)} sinks differ on fresh patterns, such as {wrong[:8]}")

    # new and removed cells, with the clocks of new registers
    clocks = {}
    masters = {}
    added_cells = set()
    removed_cells = set()
    for stage in stages:
        masters.update(stage.start.masters)
        for name, (master, source) in stage.new_cells.items():
            masters[name] = master
            added_cells.add(name)
        clocks.update(stage.clocks)
        removed_cells |= stage.removed
    kept_new = added_cells - removed_cells
    gone_old = removed_cells - added_cells

    for number, stage in enumerate(stages, 1):
        print(f"stage {number}: {len(stage.redrive)} nets driven anew, {len(stage.reconnect)} pins moved, "
              f"{len(stage.mapped)} cells kept by structure", file=report)
        for net, patched_net in sorted(stage.redrive.items()):
            print(f"redrive {net} <- {patched_net}", file=report)
        for (inst, pin), patched_net in sorted(stage.reconnect.items()):
            print(f"reconnect {inst}/{pin} <- {patched_net}", file=report)
    print(f"cells: {len(kept_new)} added ({len(clocks)} registers), {len(gone_old)} removed", file=report)
    for name in sorted(gone_old):
        print(f"remove {name} {masters[name]}", file=report)
    for name in sorted(kept_new):
        print(f"add {name} {masters[name]}", file=report)
    print(f"patch check: {len(patched_sinks)} sinks equal on {check.width} fresh patterns", file=report)

    # the patch as calls of the ECO script's procedures, stage by stage
    with open(arguments.out, "w") as out:
        for register in removed_registers:
            out.write(f"eco_bridge_chain {{{start_design.name(register)}}}\n")
        for stage in stages:
            real = stage.start.name
            for edit in stage.edits:
                if edit[0] == "disconnect":
                    out.write(f"eco_disconnect {{{real(edit[1])}}} {edit[2]}\n")
            for name in sorted(stage.removed):
                out.write(f"eco_remove {{{real(name)}}}\n")
            for edit in stage.edits:
                if edit[0] == "cell":
                    out.write(f"eco_cell {{{edit[1]}}} {edit[2]} {edit[3]}\n")
                elif edit[0] == "net":
                    out.write(f"eco_net {{{edit[1]}}}\n")
            for edit in stage.edits:
                if edit[0] == "connect":
                    out.write(f"eco_connect {{{real(edit[1])}}} {edit[2]} {{{real(edit[3])}}}\n")
        for name, (pin, root) in sorted(clocks.items()):
            kind, source = root.split(" ", 1)
            if name in kept_new:
                out.write(f"eco_clock {{{name}}} {pin} {{{kind} {start_design.name(source)}}}\n")
    print(f"{len(changed)} sinks changed, {len(added)} new; {len(kept_new)} cells added "
          f"({len(clocks)} registers), {len(gone_old)} removed; patch check passed")


if __name__ == "__main__":
    main()
