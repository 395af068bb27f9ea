#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import collections
import gzip
import hashlib
import heapq
import re
import sys
import time

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


def progress(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, wanted):
    """Return the pins, functions and storage of the wanted cells."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = GROUP.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "ff": None, "icg": False}
                            cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False, "bus": kind == "bus"})
                    elif cell is not None and kind == "ff" and len(stack) == 3:
                        names = [part.strip() for part in name.split(",")]
                        cell["ff"] = {"state": names[0], "inverse": names[1], "next": None}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line and "{" not in line:
                    for _ in range(line.count("}")):
                        if stack:
                            stack.pop()
                    continue
                if cell is None:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                top = stack[-1] if stack else None
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif len(stack) == 3 and top[0] in ("pin", "bus"):
                    pin = cell["pins"][top[1]]
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "clock_gate_clock_pin" and value == "true":
                        pin["clock"] = True
                elif len(stack) == 3 and top[0] == "ff" and key == "next_state":
                    cell["ff"]["next"] = value
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise SystemExit(f"eco_patch: no Liberty view for {missing[:5]}")
    return cells


# Boolean functions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def compile_function(text):
    """Translate a Liberty function into a Python expression on word arrays."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0
    names = set()

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = value
        elif token == "1":
            result = "ONES_"
        elif token == "0":
            result = "ZEROS_"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            names.add(token)
            result = f"v['{token}']"
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing text in {text!r}")
    return expression, names


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.net_index = {}
        self.net_names = []
        self.ports = {}
        self.instances = []
        self.aliases = []
        self.read(path)

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        self.tokens = tokens
        self.position = 0
        self.ranges = {}
        self.parse_module()
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"eco_patch: {self.path}: expected {expected!r}, read {token!r}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name, bit_range):
        high, low = bit_range
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_expression(self):
        """Return the nets of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.parse_expression())
                if self.take() == "}":
                    return nets
        if token == ")":
            return []
        self.take()
        match = re.match(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", "").replace("x", "0").replace("z", "0"),
                        {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [self.net(f"<const{(value >> bit) & 1}>") for bit in range(width - 1, -1, -1)]
        if token.startswith("\\"):
            name = token
        else:
            name = token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return [self.net(bit) for bit in self.bits_of(name, (high, low))]
            self.take("]")
            return [self.net(f"{name}[{high}]")]
        if name in self.ranges:
            return [self.net(bit) for bit in self.bits_of(name, self.ranges[name])]
        return [self.net(name)]

    def parse_module(self):
        while self.take() != "module":
            pass
        self.module = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bit_range = None
                if self.peek() == "[":
                    bit_range = self.parse_range()
                while True:
                    name = self.take()
                    if bit_range is not None:
                        self.ranges[name] = bit_range
                    if token != "wire":
                        bits = self.bits_of(name, bit_range) if bit_range else [name]
                        for bit in bits:
                            self.ports[bit] = token
                            self.net(bit)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases.append((target, source))
            else:
                cell_type = token
                name = self.take()
                if name.startswith("\\"):
                    name = name[1:]
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.parse_expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.instances.append((name, cell_type, pins))


def read_placement(path):
    """Return the place of each cell in a DEF."""
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    progress(f"read the places of {len(locations)} cells")
    return locations


# Net graph and simulation

def register_key(name):
    """Pair registers by their RTL name, without the suffix that names the kind of flop."""
    return re.sub(r"\$[^.]*$", "", name)


def start_value(key, words, seed):
    """Draw the values of one start point from its name, the same in both netlists.

    A quarter of the words are even, and the others lean towards 0 or 1 (1/8, 7/8, 1/4), so that
    compares of wide words and counts near their ends come true often enough to be seen. In half
    of the words every start point leans alike, in the other half each draws its own way.
    """
    digest = hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=8).digest()
    generator = np.random.default_rng(int.from_bytes(digest, "little"))
    first, second, third = generator.integers(0, 2**64, size=(3, words), dtype=np.uint64, endpoint=False)
    kind = np.where(np.arange(words) % 2 == 0, np.arange(words) % 4, generator.integers(0, 4, size=words))
    return np.select([kind == 0, kind == 1, kind == 2], [first, first & second & third, first | second | third], first & second)


class Design:
    """A netlist with its cells' functions, its start points and endpoints, and net signatures."""

    def __init__(self, netlist, library, words, seed, held):
        self.netlist = netlist
        self.library = library
        self.words = words
        parent = list(range(len(netlist.net_names)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for target, source in netlist.aliases:
            target_root, source_root = find(target), find(source)
            if target_root != source_root:
                if netlist.net_names[target_root] in netlist.ports:
                    parent[source_root] = target_root
                else:
                    parent[target_root] = source_root
        self.canonical = [find(index) for index in range(len(parent))]
        count = len(parent)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        self.cells = {}
        self.flops = {}
        for name, cell_type, pins in netlist.instances:
            view = library[cell_type]
            connections = {}
            for pin, nets in pins.items():
                info = view["pins"].get(pin)
                if info is None:
                    raise SystemExit(f"eco_patch: {cell_type} has no pin {pin}")
                if not info["bus"]:
                    bits = {pin: self.canonical[nets[0]]}
                else:
                    bits = {f"{pin}[{len(nets) - 1 - offset}]": self.canonical[net] for offset, net in enumerate(nets)}
                for bit, net in bits.items():
                    connections[bit] = (net, info)
                    if info["direction"] == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.cells[name] = (cell_type, connections)
            if view["ff"]:
                key = register_key(name)
                if key in self.flops:
                    raise SystemExit(f"eco_patch: two registers named {key}")
                self.flops[key] = name
        for port, direction in netlist.ports.items():
            net = self.canonical[netlist.net_index[port]]
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))
        self.held = held
        self.simulate(seed)
        self.find_endpoints()

    @staticmethod
    def is_macro(view):
        return not view["ff"] and not view["icg"] and not any(pin["function"] for pin in view["pins"].values())

    def kind(self, name):
        view = self.library[self.cells[name][0]]
        if view["ff"]:
            return "flop"
        if view["icg"]:
            return "gate"
        if self.is_macro(view):
            return "macro"
        return "logic"

    def simulate(self, seed):
        words = self.words
        count = len(self.canonical)
        zero_row = count
        self.signature = np.zeros((count + 1, words), dtype=np.uint64)
        known = np.zeros(count + 1, dtype=bool)
        known[zero_row] = True
        ones = np.full(words, ONES, dtype=np.uint64)
        zeros = np.zeros(words, dtype=np.uint64)
        constants = {"ONES_": ones, "ZEROS_": zeros}

        # Set the start points
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            net = self.canonical[self.netlist.net_index[port]]
            if port in self.held:
                self.signature[net] = ones if self.held[port] else zeros
            else:
                self.signature[net] = start_value(f"port:{port}", words, seed)
            known[net] = True
        for name in ("<const0>", "<const1>"):
            if name in self.netlist.net_index:
                net = self.canonical[self.netlist.net_index[name]]
                self.signature[net] = ones if name == "<const1>" else zeros
                known[net] = True
        logic = []
        for name, (cell_type, connections) in self.cells.items():
            kind = self.kind(name)
            view = self.library[cell_type]
            if kind == "flop":
                state = start_value(f"register:{register_key(name)}", words, seed)
                values = {"D": state, "SE": zeros, "SI": zeros}
                for pin, info in view["pins"].items():
                    if info["direction"] == "input" and pin not in values:
                        values[pin] = ones
                ff = view["ff"]
                stored = eval(compile_function(ff["next"])[0], constants, {"v": values})
                values = {ff["state"]: stored, ff["inverse"]: ~stored}
                for bit, (net, info) in connections.items():
                    if info["direction"] == "output":
                        self.signature[net] = eval(compile_function(info["function"])[0], constants, {"v": values})
                        known[net] = True
            elif kind in ("gate", "macro"):
                for bit, (net, info) in connections.items():
                    if info["direction"] == "output":
                        self.signature[net] = start_value(f"{kind}:{name}:{bit}", words, seed)
                        known[net] = True
            else:
                logic.append(name)

        # Let undriven nets read 0
        self.undriven = 0
        for net in range(count):
            if self.canonical[net] == net and self.driver[net] is None and not known[net] and self.loads[net]:
                known[net] = True
                self.undriven += 1

        # Order the logic by level
        level_of_net = np.where(known, 0, -1)
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for name in logic:
            inputs = [net for net, info in self.cells[name][1].values() if info["direction"] != "output"]
            pending = 0
            for net in inputs:
                if not known[net]:
                    pending += 1
                    users[net].append(name)
            waiting[name] = pending
            if pending == 0:
                ready.append(name)
        levels = collections.defaultdict(list)
        self.level_of_cell = {}
        self.level_of_net = level_of_net
        while ready:
            name = ready.pop()
            connections = self.cells[name][1]
            level = 1 + max([level_of_net[net] for net, info in connections.values() if info["direction"] != "output"], default=0)
            levels[level].append(name)
            self.level_of_cell[name] = level
            for net, info in connections.values():
                if info["direction"] == "output":
                    level_of_net[net] = level
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        ordered = sum(len(names) for names in levels.values())
        if ordered != len(logic):
            raise SystemExit(f"eco_patch: {self.netlist.path}: {len(logic) - ordered} cells lie on combinational loops")

        # Evaluate each level, one cell type at a time
        self.constants = constants
        self.zeros = zeros
        self.compiled = compiled = {}
        for level in sorted(levels):
            by_type = collections.defaultdict(list)
            for name in levels[level]:
                by_type[self.cells[name][0]].append(name)
            for cell_type, names in by_type.items():
                view = self.library[cell_type]
                values = {}
                for pin, info in view["pins"].items():
                    if info["direction"] == "input":
                        rows = [self.cells[name][1][pin][0] if pin in self.cells[name][1] else zero_row for name in names]
                        values[pin] = self.signature[rows]
                for pin, info in view["pins"].items():
                    if info["direction"] != "output" or not info["function"]:
                        continue
                    key = (cell_type, pin)
                    if key not in compiled:
                        compiled[key] = compile(compile_function(info["function"])[0], cell_type, "eval")
                    result = np.broadcast_to(eval(compiled[key], constants, {"v": values}), (len(names), words))
                    rows = [self.cells[name][1][pin][0] if pin in self.cells[name][1] else zero_row for name in names]
                    self.signature[rows] = result
                    self.signature[zero_row] = zeros

    def evaluate(self, name, signature_of):
        """Return the output signatures of one cell, from the inputs that signature_of gives."""
        cell_type, connections = self.cells[name]
        view = self.library[cell_type]
        values = {}
        for pin, info in view["pins"].items():
            if info["direction"] == "input":
                values[pin] = signature_of(connections[pin][0]) if pin in connections else self.zeros
        outputs = {}
        for pin, info in view["pins"].items():
            if info["direction"] == "output" and info["function"] and pin in connections:
                key = (cell_type, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(compile_function(info["function"])[0], cell_type, "eval")
                outputs[connections[pin][0]] = eval(self.compiled[key], self.constants, {"v": values})
        return outputs

    def propagate(self, changes, base):
        """Return the nets whose signatures change, with the new signatures, when some nets are set."""
        result = dict(changes)
        heap = []
        queued = set()

        def push_loads(net):
            for load, pin in self.loads[net]:
                if load in self.level_of_cell and load not in queued:
                    queued.add(load)
                    heapq.heappush(heap, (self.level_of_cell[load], load))

        for net in changes:
            push_loads(net)
        while heap:
            _, name = heapq.heappop(heap)
            outputs = self.evaluate(name, lambda net: result[net] if net in result else base[net])
            for net, value in outputs.items():
                if net in changes or np.array_equal(value, base[net]):
                    continue
                result[net] = value
                push_loads(net)
        return result

    def fanin(self, nets):
        """Return the nets of the logic cones behind some nets."""
        found = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.driver[net]
            if driver is None or driver[0] == "<port>" or self.kind(driver[0]) != "logic":
                continue
            queue.extend(input_net for input_net, info in self.cells[driver[0]][1].values() if info["direction"] != "output")
        return found

    def fanout(self, nets):
        """Return the nets of the logic cones ahead of some nets."""
        found = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            for load, pin in self.loads[net]:
                if load != "<port>" and self.kind(load) == "logic":
                    queue.extend(output for output, info in self.cells[load][1].values() if info["direction"] == "output")
        return found

    def find_endpoints(self):
        """Flop data pins, clock gate enables, output ports and memory inputs."""
        self.endpoints = {}
        for name, (cell_type, connections) in self.cells.items():
            kind = self.kind(name)
            if kind == "flop":
                self.endpoints[f"register:{register_key(name)}"] = (name, "D", connections["D"][0])
            elif kind == "gate":
                self.endpoints[f"gate:{name}"] = (name, "ENA", connections["ENA"][0])
            elif kind == "macro":
                for bit, (net, info) in connections.items():
                    if info["direction"] == "input" and not info["clock"]:
                        self.endpoints[f"macro:{name}:{bit}"] = (name, bit, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                self.endpoints[f"port:{port}"] = ("<port>", port, self.canonical[self.netlist.net_index[port]])


# Patch

class Patch:
    def __init__(self, old, new, prefix, inverter, ties, locations, old_check, new_check):
        self.gates = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R"}
        self.old_check = old_check
        self.new_check = new_check
        self.current_check = old_check.signature
        self.old = old
        self.locations = locations
        self.anchor = None
        self.new = new
        self.prefix = prefix
        self.inverter = inverter
        self.ties = ties
        self.lines = []
        self.net_count = 0
        self.cell_count = 0
        self.memo = {}
        self.inverted = {}
        self.tie_nets = {}
        self.old_references = {}
        self.extra_loads = collections.Counter()
        self.added = collections.Counter()
        self.new_flops = []
        self.rewired = []
        self.pending_flops = []
        self.flop_outputs = {}
        self.substituted = []
        self.current = old.signature
        self.ranks = {}
        for net in range(len(old.canonical)):
            if old.canonical[net] == net and old.driver[net] is not None:
                rank = self.rank_old_net(net)
                if rank is not None:
                    self.ranks[net] = rank
        self.by_signature = self.signature_map(old.signature, set())

    def signature_map(self, signature, excluded):
        """Map signatures to layout nets, one net for each, without constants."""
        words = signature.shape[1]
        ones = np.full(words, ONES, dtype=np.uint64).tobytes()
        zeros = np.zeros(words, dtype=np.uint64).tobytes()
        found = {}
        for net, rank in self.ranks.items():
            if net in excluded:
                continue
            key = signature[net].tobytes()
            if key == ones or key == zeros:
                continue
            found.setdefault(key, []).append(net)
        return found

    def place_of(self, net):
        driver = self.old.driver[net]
        if driver is None or driver[0] not in self.locations:
            return None
        return self.locations[driver[0]]

    def confirmed(self, nets, wanted):
        """Keep the nets whose signatures in the second draw equal the wanted one."""
        return [net for net in nets if np.array_equal(self.current_check[net], wanted)]

    def nearest(self, nets):
        """Pick the net whose driver stands nearest the cells that the patch now serves."""
        if self.anchor is None or len(nets) == 1:
            return min(nets, key=lambda net: self.ranks[net])
        x, y = self.anchor

        def cost(net):
            place = self.place_of(net)
            distance = abs(place[0] - x) + abs(place[1] - y) if place else 10**9
            return (self.ranks[net] > 2, distance)
        return min(nets, key=cost)

    def substitute(self, changed, budget):
        """Move the loads of layout nets to new-netlist nets where that mends endpoints and breaks none."""
        old, new = self.old, self.new
        started = time.time()
        patterns = old.signature.shape[1] * 64
        endpoints_at = collections.defaultdict(list)
        for key, (_, _, net) in old.endpoints.items():
            endpoints_at[net].append(key)
        differing = set(changed)
        current = old.signature.copy()
        current_check = self.old_check.signature.copy()
        rejected = 0
        by_signature = dict(self.by_signature)
        candidates = np.array(sorted(net for net in old.fanin([old.endpoints[key][2] for key in changed])
                                     if net in self.ranks and old.driver[net][0] != "<port>"
                                     and old.kind(old.driver[net][0]) == "logic"), dtype=np.int64)
        cone = new.fanin([new.endpoints[key][2] for key in changed])
        order = sorted((net for net in cone if new.driver[net] is not None and new.driver[net][0] != "<port>"
                        and new.kind(new.driver[net][0]) == "logic"), key=lambda net: new.level_of_net[net])
        progress(f"substitution: {len(candidates)} layout nets and {len(order)} new nets in the cones")
        choices = np.array(sorted(net for net in cone if new.driver[net] is not None), dtype=np.int64)
        choices = choices[np.argsort(new.level_of_net[choices], kind="stable")]
        tried = 0

        for net in order:
            if not differing or time.time() - started > budget:
                break
            signature = new.signature[net]
            if any(key in by_signature and any(np.array_equal(current[item], value) for item in by_signature[key])
                   for value in (signature, ~signature) for key in [value.tobytes()]):
                continue
            distance = np.bitwise_count(current[candidates] ^ signature).sum(axis=1)
            options = []
            for inverted, values in ((False, distance), (True, patterns - distance)):
                for index in np.argsort(values, kind="stable")[:3]:
                    if 0 < values[index] < patterns // 4:
                        options.append((values[index], int(candidates[index]), inverted))
            for _, target, inverted in sorted(options):
                if any(target == item[0] for item in self.substituted):
                    continue
                tried += 1
                value = ~signature if inverted else signature
                result = old.propagate({target: value}, current)
                fixed = set()
                broken = set()
                for changed_net, changed_value in result.items():
                    for key in endpoints_at.get(changed_net, []):
                        wanted = new.signature[new.endpoints[key][2]]
                        if np.array_equal(changed_value, wanted):
                            if key in differing:
                                fixed.add(key)
                        elif key not in differing:
                            broken.add(key)
                if fixed and not broken:
                    check_value = ~self.new_check.signature[net] if inverted else self.new_check.signature[net]
                    check_result = self.old_check.propagate({target: check_value}, current_check)
                    for changed_net, changed_value in check_result.items():
                        for key in endpoints_at.get(changed_net, []):
                            if (key in fixed or key not in differing) and not np.array_equal(
                                    changed_value, self.new_check.signature[self.new_check.endpoints[key][2]]):
                                broken.add(key)
                    if broken:
                        rejected += 1
                        continue
                    for changed_net, changed_value in check_result.items():
                        current_check[changed_net] = changed_value
                    self.substituted.append((target, net, inverted))
                    differing -= fixed
                    for changed_net, changed_value in result.items():
                        current[changed_net] = changed_value
                        if changed_net in self.ranks:
                            by_signature.setdefault(changed_value.tobytes(), []).append(changed_net)
                    progress(f"  substitution {len(self.substituted)}: layout net {old.netlist.net_names[target]} "
                             f"takes new net {new.netlist.net_names[net]}{' inverted' if inverted else ''}, "
                             f"{len(fixed)} endpoints mended, {len(differing)} left")
                    break
        progress(f"substitution: {rejected} matches of the first draw failed the second")
        progress(f"substitution: {len(self.substituted)} nets moved after {tried} trials in {time.time() - started:.0f} s, "
                 f"{len(differing)} endpoints left to copy")

        # Realize the substitutions from nets that they leave alone, then the rest from the changed layout
        # A substitution is built either as a copy of its new net's cone or, where that costs less,
        # as one gate that joins the old net with a cheaper net of the new netlist.
        moved = old.fanout([target for target, _, _ in self.substituted])
        self.by_signature = self.signature_map(old.signature, moved)
        self.current_check = self.old_check.signature
        for target, net, inverted in self.substituted:
            before = self.cell_count
            self.anchor = self.place_of(target)
            wanted = ~new.signature[net] if inverted else new.signature[net]
            driver, pin = old.driver[target]
            previous = old.evaluate(driver, lambda item: current[item])[target]
            copy_cost = self.estimate(net) + (1 if inverted else 0)
            gate = self.join(previous, wanted, choices, copy_cost)
            if gate is not None:
                gate = gate[1:]
                check_previous = self.old_check.evaluate(driver, lambda item: current_check[item])[target]
                check_wanted = ~self.new_check.signature[net] if inverted else self.new_check.signature[net]
                other = self.new_check.signature[gate[1]]
                if gate[0].endswith("not"):
                    other = ~other
                joined = (check_previous & other) if gate[0].startswith("and") else (check_previous | other)
                if not np.array_equal(joined, check_wanted):
                    progress(f"  the {gate[0]} form for {old.netlist.net_names[target]} failed the second draw")
                    gate = None
            if gate is None:
                source = self.realize(net)
                if inverted:
                    output = self.new_net()
                    self.new_cell(self.inverter, {"A": source, "Y": ("new", output)})
                    source = ("new", output)
                self.lines.append(f"move_loads {{{driver}}} {pin} {self.reference(source)}")
                form = "copy"
            else:
                form, other = gate
                other_source = self.realize(other)
                if form.endswith("not"):
                    output = self.new_net()
                    self.new_cell(self.inverter, {"A": other_source, "Y": ("new", output)})
                    other_source = ("new", output)
                output = self.new_net()
                self.lines.append(f"move_loads {{{driver}}} {pin} ${output}")
                self.new_cell(self.gates[form.split()[0]], {"A": ("old", target), "B": other_source, "Y": ("new", output)})
            progress(f"  built {old.netlist.net_names[target]} as {form} with {self.cell_count - before} cells (a copy would take {copy_cost})")
        self.memo = {}
        self.inverted = {}
        self.current = current
        self.current_check = current_check
        self.by_signature = self.signature_map(current, {target for target, _, _ in self.substituted})
        return [key for key in changed if key in differing]

    def join(self, previous, wanted, choices, limit):
        """Find a net that gives the wanted signature through one gate with the old net's, for fewer cells."""
        signatures = self.new.signature[choices]
        forms = []
        if not (wanted & ~previous).any():
            forms.append(("and", (signatures & previous) == wanted))
            forms.append(("and not", (signatures & previous) == (previous & ~wanted)))
        if not (previous & ~wanted).any():
            forms.append(("or", (signatures & ~previous) == (wanted & ~previous)))
            forms.append(("or not", (signatures & ~previous) == (~wanted & ~previous)))
        best = None
        for form, fits in forms:
            for index in np.nonzero(fits.all(axis=1))[0][:40]:
                other = int(choices[index])
                cost = 1 + self.estimate(other) + (1 if form.endswith("not") else 0)
                if cost < limit and (best is None or cost < best[0]):
                    best = (cost, form, other)
        return best

    def estimate(self, net):
        """Count the cells that realize would add for a net, without adding them."""
        seen = set()
        inverters = set()
        stack = [net]
        count = 0
        while stack:
            item = stack.pop()
            if item in seen or item in self.memo:
                continue
            seen.add(item)
            signature = self.new.signature[item]
            check = self.new_check.signature[item]
            if self.confirmed(self.by_signature.get(signature.tobytes(), []), check):
                continue
            match = self.confirmed(self.by_signature.get((~signature).tobytes(), []), ~check)
            if match:
                key = self.nearest(match)
                if key not in self.inverted and key not in inverters:
                    inverters.add(key)
                    count += 1
                continue
            driver = self.new.driver[item]
            if driver is None or driver[0] == "<port>" or self.new.kind(driver[0]) != "logic":
                count += 1
                continue
            count += 1
            stack.extend(input_net for input_net, info in self.new.cells[driver[0]][1].values() if info["direction"] != "output")
        return count

    def rank_old_net(self, net):
        """Leave out clock and scan nets, and prefer a logic driver to a buffer and to a port."""
        name, pin = self.old.driver[net]
        if name == "<port>":
            if pin in ("clk", "mgmt_clk", "scan_en") or pin.startswith("scan_in"):
                return None
            return 3
        kind = self.old.kind(name)
        if kind == "gate":
            return None
        for load, load_pin in self.old.loads[net]:
            if load == "<port>":
                return 4
            info = self.old.cells[load][1][load_pin][1]
            if info["clock"]:
                return None
        if kind == "logic" and re.match(r"(BUF|HB)", self.old.cells[name][0]):
            return 2
        return 1

    def old_net(self, net):
        if net not in self.old_references:
            kind, pin = self.old.driver[net]
            variable = f"a{len(self.old_references)}"
            if kind == "<port>":
                self.lines.append(f"set {variable} [port_net {{{pin}}}]")
            else:
                self.lines.append(f"set {variable} [pin_net {{{kind}}} {pin}]")
            self.old_references[net] = variable
        return self.old_references[net]

    def new_net(self):
        self.net_count += 1
        variable = f"n{self.net_count}"
        self.lines.append(f"set {variable} [odb::dbNet_create $block {self.prefix}_net_{self.net_count}]")
        return variable

    def reference(self, target):
        kind, value = target
        if kind == "old":
            self.extra_loads[value] += 1
            return f"${self.old_net(value)}"
        return f"${value}"

    def new_cell(self, cell_type, connections, name=None):
        self.cell_count += 1
        if name is None:
            name = f"{self.prefix}_cell_{self.cell_count}"
        variable = f"c{self.cell_count}"
        self.lines.append(f"set {variable} [odb::dbInst_create $block [$db findMaster {cell_type}] {{{name}}}]")
        for pin, target in connections.items():
            self.lines.append(f"[${variable} findITerm {pin}] connect {self.reference(target)}")
        self.lines.append(f"lappend ::eco_cells ${variable}")
        self.added[cell_type] += 1
        return variable, name

    def realize(self, net):
        """Return a net of the patched layout that carries the new netlist's net."""
        if net in self.memo:
            return self.memo[net]
        signature = self.new.signature[net]
        check = self.new_check.signature[net]
        match = self.confirmed(self.by_signature.get(signature.tobytes(), []), check)
        if match:
            self.memo[net] = ("old", self.nearest(match))
            return self.memo[net]
        match = self.confirmed(self.by_signature.get((~signature).tobytes(), []), ~check)
        if match:
            match = self.nearest(match)
            if match not in self.inverted:
                output = self.new_net()
                self.new_cell(self.inverter, {"A": ("old", match), "Y": ("new", output)})
                self.inverted[match] = ("new", output)
            self.memo[net] = self.inverted[match]
            return self.memo[net]
        driver = self.new.driver[net]
        if driver is None:
            raise SystemExit(f"eco_patch: net {self.new.netlist.net_names[net]} of the new netlist has no driver")
        name, pin = driver
        if name == "<port>":
            raise SystemExit(f"eco_patch: input port {pin} has no net in the layout")
        cell_type, connections = self.new.cells[name]
        view = self.new.library[cell_type]
        kind = self.new.kind(name)
        if kind == "flop":
            if register_key(name) in self.old.flops:
                raise SystemExit(f"eco_patch: the output of register {name} has no equal in the layout")
            if name in self.flop_outputs:
                self.memo[net] = self.flop_outputs[name][pin]
                return self.memo[net]
            outputs = {bit: self.new_net() for bit, (_, info) in connections.items() if info["direction"] == "output"}
            for bit, variable in outputs.items():
                self.memo[connections[bit][0]] = ("new", variable)
            self.flop_outputs[name] = {bit: ("new", variable) for bit, variable in outputs.items()}
            self.pending_flops.append((name, outputs))
            return self.memo[net]
        if kind != "logic":
            raise SystemExit(f"eco_patch: {kind} {name} of the new netlist has no equal in the layout")
        if not any(info["direction"] != "output" for _, info in connections.values()):
            value = view["pins"][pin]["function"].strip()
            if value not in self.tie_nets:
                output = self.new_net()
                self.new_cell(self.ties[value], {pin: ("new", output)})
                self.tie_nets[value] = ("new", output)
            self.memo[net] = self.tie_nets[value]
            return self.memo[net]
        outputs = {bit: self.new_net() for bit, (_, info) in connections.items() if info["direction"] == "output"}
        for bit, variable in outputs.items():
            self.memo.setdefault(connections[bit][0], ("new", variable))
        pins = {}
        for bit, (input_net, info) in connections.items():
            if info["direction"] != "output":
                pins[bit] = self.realize(input_net)
        pins.update({bit: ("new", variable) for bit, variable in outputs.items()})
        self.new_cell(cell_type, pins)
        return self.memo[net]

    def rewire(self, endpoint, target):
        name, pin, net = endpoint
        self.rewired.append((name, pin, net))
        if name == "<port>":
            self.lines.append(f"move_port {{{pin}}} {self.reference(target)}")
        else:
            self.lines.append(f"move_pin {{{name}}} {pin} {self.reference(target)}")

    def add_flops(self):
        while self.pending_flops:
            name, outputs = self.pending_flops.pop()
            cell_type, connections = self.new.cells[name]
            data = self.realize(connections["D"][0])
            pins = {"D": data}
            pins.update({bit: ("new", variable) for bit, variable in outputs.items()})
            variable, _ = self.new_cell(cell_type, pins, name=name)
            self.lines.append(f"lappend ::eco_new_flops [list ${variable} {{{self.clock_reference(name)}}}]")
            self.new_flops.append(name)

    def clock_reference(self, name):
        """Pick a layout register on the same clock net whose next state shares most logic."""
        clock = self.new.cells[name][1]["CLK"][0]
        cone = self.cone(self.new.cells[name][1]["D"][0])
        best = None
        for load, pin in self.new.loads[clock]:
            if load == name or load == "<port>" or self.new.kind(load) != "flop":
                continue
            key = register_key(load)
            if key not in self.old.flops:
                continue
            shared = len(cone & self.cone(self.new.cells[load][1]["D"][0]))
            if best is None or shared > best[0]:
                best = (shared, self.old.flops[key])
        if best is None:
            raise SystemExit(f"eco_patch: no register of the layout shares the clock of {name}")
        return best[1]

    def cone(self, net, depth=4):
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item in found:
                    continue
                found.add(item)
                driver = self.new.driver[item]
                if driver is None or driver[0] == "<port>" or self.new.kind(driver[0]) != "logic":
                    continue
                following.extend(net for net, info in self.new.cells[driver[0]][1].values() if info["direction"] != "output")
            frontier = following
        return found

    def dead_cells(self):
        """Return the layout's cells that drive nothing once the endpoints are rewired."""
        old = self.old
        removed = collections.defaultdict(set)
        for name, pin, net in self.rewired:
            removed[net].add((name, pin))
        for target, _, _ in self.substituted:
            removed[target].update(old.loads[target])
        dead = []
        queue = list(removed)
        seen = set()
        while queue:
            net = queue.pop()
            driver = old.driver[net]
            if driver is None or driver[0] == "<port>" or driver[0] in seen:
                continue
            name = driver[0]
            if old.kind(name) != "logic":
                continue
            connections = old.cells[name][1]
            alive = False
            for bit, (output, info) in connections.items():
                if info["direction"] != "output":
                    continue
                loads = len(set(old.loads[output]) - removed[output]) + self.extra_loads[output]
                if loads > 0:
                    alive = True
            if alive:
                continue
            seen.add(name)
            dead.append(name)
            for bit, (input_net, info) in connections.items():
                if info["direction"] != "output":
                    removed[input_net].add((name, bit))
                    queue.append(input_net)
        return dead


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Write a functional patch of a routed netlist as odb commands.")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the cells and memories")
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--placement", help="DEF of the layout, to reuse the nearest of equal nets")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--words", type=int, default=768, help="64-bit words of random values per net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-words", type=int, default=384, help="words of a second draw that every match must also pass")
    parser.add_argument("--budget", type=float, default=600, help="seconds for the search of nets to substitute; 0 copies whole cones")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held constant")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    arguments = parser.parse_args()
    started = time.time()
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}

    # Read both netlists and the cells they use
    progress(f"reading {arguments.layout}")
    layout = Netlist(arguments.layout)
    progress(f"reading {arguments.target}")
    target = Netlist(arguments.target)
    wanted = {cell_type for netlist in (layout, target) for _, cell_type, _ in netlist.instances}
    wanted |= {arguments.inverter, arguments.tie_high, arguments.tie_low, "AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"}
    progress(f"reading {len(arguments.liberty)} Liberty files for {len(wanted)} cell types")
    library = read_liberty(arguments.liberty, wanted)

    # Simulate both with the same start values
    progress(f"simulating {len(layout.instances)} layout cells and {len(target.instances)} new cells, {arguments.words * 64} patterns")
    old = Design(layout, library, arguments.words, arguments.seed, held)
    new = Design(target, library, arguments.words, arguments.seed, held)
    progress(f"{len(old.endpoints)} layout endpoints, {len(new.endpoints)} new endpoints")

    # Compare the endpoints
    changed = []
    added = []
    for key, endpoint in new.endpoints.items():
        if key not in old.endpoints:
            if key.startswith("register:"):
                added.append(key)
                continue
            raise SystemExit(f"eco_patch: endpoint {key} of the new netlist is not in the layout")
        if not np.array_equal(old.signature[old.endpoints[key][2]], new.signature[endpoint[2]]):
            changed.append(key)
    gone = sorted(key for key in old.endpoints if key not in new.endpoints)
    if gone:
        raise SystemExit(f"eco_patch: {len(gone)} layout endpoints are not in the new netlist, such as {gone[:3]}")
    progress(f"{len(changed)} endpoints differ, {len(added)} new registers")
    for key in changed:
        progress(f"  differs: {key}")
    for key in added:
        progress(f"  new: {key}")

    # Copy the cones that have no equal in the layout
    locations = read_placement(arguments.placement) if arguments.placement else {}
    progress(f"simulating both again with seed {arguments.seed + 1} to check each match")
    old_check = Design(layout, library, arguments.check_words, arguments.seed + 1, held)
    new_check = Design(target, library, arguments.check_words, arguments.seed + 1, held)
    patch = Patch(old, new, arguments.prefix, arguments.inverter, {"1": arguments.tie_high, "0": arguments.tie_low}, locations,
                  old_check, new_check)
    remaining = patch.substitute(changed, arguments.budget) if changed and arguments.budget > 0 else changed
    for key in remaining:
        patch.anchor = patch.locations.get(old.endpoints[key][0])
        patch.rewire(old.endpoints[key], patch.realize(new.endpoints[key][2]))
    for key in added:
        patch.realize(new.cells[new.flops[key.split(":", 1)[1]]][1]["QN" if "QN" in new.cells[new.flops[key.split(":", 1)[1]]][1] else "Q"][0])
    patch.add_flops()
    dead = patch.dead_cells()

    # Write the patch
    total = sum(patch.added.values())
    summary = [
        f"endpoints differing: {len(changed)}",
        f"layout nets substituted: {len(patch.substituted)}",
        f"endpoints rewired: {len(patch.rewired)}",
        f"registers added: {len(patch.new_flops)}",
        f"cells added: {total} ({', '.join(f'{count} {cell}' for cell, count in sorted(patch.added.items()))})",
        f"nets added: {patch.net_count}",
        f"layout nets reused: {len(patch.old_references)}",
        f"cells left without loads: {len(dead)}",
    ]
    with open(arguments.patch, "w") as handle:
        handle.write("# Functional patch\n\n")
        handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        handle.write("set ::eco_cells {}\nset ::eco_new_flops {}\n\n")
        handle.write("# Find layout nets\n")
        handle.write("proc pin_net {name pin} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                     "  if {$inst eq \"NULL\"} {\n    error \"patch: no cell $name\"\n  }\n"
                     "  set net [[$inst findITerm $pin] getNet]\n"
                     "  if {$net eq \"NULL\"} {\n    error \"patch: $name/$pin has no net\"\n  }\n  return $net\n}\n")
        handle.write("proc port_net {name} {\n  set net [[[ord::get_db_block] findBTerm $name] getNet]\n"
                     "  if {$net eq \"NULL\"} {\n    error \"patch: port $name has no net\"\n  }\n  return $net\n}\n\n")
        handle.write("# Move endpoints to their new nets\n")
        handle.write("proc move_pin {name pin net} {\n  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]\n"
                     "  lappend ::eco_old_nets [[$iterm getNet] getName]\n  $iterm disconnect\n  $iterm connect $net\n}\n")
        handle.write("proc move_port {name net} {\n  set bterm [[ord::get_db_block] findBTerm $name]\n"
                     "  lappend ::eco_old_nets [[$bterm getNet] getName]\n  $bterm disconnect\n  $bterm connect $net\n}\n\n")
        handle.write("proc move_loads {name pin net} {\n  set old [pin_net $name $pin]\n"
                     "  lappend ::eco_old_nets [$old getName]\n  foreach iterm [$old getITerms] {\n"
                     "    if {![$iterm isOutputSignal]} {\n      $iterm disconnect\n      $iterm connect $net\n    }\n  }\n"
                     "  foreach bterm [$old getBTerms] {\n    $bterm disconnect\n    $bterm connect $net\n  }\n}\n\n")
        handle.write("set ::eco_old_nets {}\n")
        handle.write("\n".join(patch.lines) + "\n\n")
        handle.write("# Cells left without loads\nset ::eco_dead_cells {\n")
        for name in dead:
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
        for line in summary:
            handle.write(f"puts \"patch: {line}\"\n")
    for line in summary:
        progress(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(summary + [f"differs: {key}" for key in changed] + [f"new: {key}" for key in added]) + "\n")
    progress(f"wrote {arguments.patch} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
