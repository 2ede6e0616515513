#!/usr/bin/env python3
"""Functional ECO patch from the routed base netlist and a resynthesized netlist.

Every net of both netlists is simulated on the same random values of the
registers, ports and macro outputs. Endpoints whose function changed are
traced back through the base, and a base gate is kept and rewired where all
its loads want the same new function from a gate of the same kind. What is
left is built from the new netlist's gates, reusing any base net that
already carries the wanted function. Random values rarely reach conditions
such as an address decode, so a simulated match only proposes a reuse, and
z3 must prove it. The patched base is simulated again, and each changed
endpoint must be proved equal to the new netlist's.
"""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# liberty

def read_liberty(paths, macros):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.end():end], macro=name in macros)
    return cells


def parse_cell(name, body, macro):
    cell = {"inputs": [], "outputs": {}, "kind": "comb", "clock_pins": []}
    if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
        cell["kind"] = "flop"
    if "clock_gating_integrated_cell" in body:
        cell["kind"] = "icg"
    if macro:
        cell["kind"] = "macro"
        for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
            if pin.group(3) == "input":
                cell["inputs"].append(pin.group(2))
            else:
                cell["outputs"][pin.group(2)] = None
        return cell
    for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
        pin_name = pin.group(1)
        rest = body[pin.end():]
        next_pin = re.search(r"\n\s*(pin|bus|ff|latch)\s*\(", rest)
        block = rest[:next_pin.start() if next_pin else len(rest)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", block)
        if direction is None:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin_name)
            if re.search(r"clock\s*:\s*true", block):
                cell["clock_pins"].append(pin_name)
        elif direction.group(1) == "output":
            cell["outputs"][pin_name] = function.group(1) if function else None
    if cell["kind"] == "comb" and any(f is None for f in cell["outputs"].values()):
        cell["kind"] = "macro"
    if cell["kind"] == "comb" and not cell["outputs"]:
        cell["kind"] = "physical"
    if cell["kind"] == "comb":
        cell["eval"] = {pin: compile_function(function, cell["inputs"])
                        for pin, function in cell["outputs"].items()}
        cell["smt"] = {pin: compile_function(function, cell["inputs"], smt=True)
                       for pin, function in cell["outputs"].items()}
        cell["key"] = function_key(cell)
    return cell


def compile_function(text, inputs, smt=False):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^|&']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"(or {left} {parse_xor()})" if smt else f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"(xor {left} {parse_and()})" if smt else f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"(and {left} {parse_not()})" if smt else f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(not {parse_not()})" if smt else f"(mask ^ {parse_not()})"
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            result = inner
        elif token == "1":
            result = "true" if smt else "mask"
        elif token == "0":
            result = "false" if smt else "0"
        else:
            if token not in inputs:
                raise ValueError(f"unknown pin {token} in {text}")
            result = f"{{{inputs.index(token)}}}" if smt else f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(not {result})" if smt else f"(mask ^ {result})"
        return result

    expression = parse_or()
    if smt:
        return expression
    return eval(f"lambda v, mask: {expression}")


def truth_table(evaluate, count, order=None):
    order = order or list(range(count))
    table = 0
    for index in range(1 << count):
        values = [(index >> order[bit]) & 1 for bit in range(count)]
        table |= (evaluate(values, 1) & 1) << index
    return table


def function_key(cell):
    count = len(cell["inputs"])
    return (tuple(cell["inputs"]),
            tuple(sorted((pin, truth_table(fn, count)) for pin, fn in cell["eval"].items())))


def symmetric_classes(cell):
    inputs = cell["inputs"]
    count = len(inputs)
    key = cell["key"][1]
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first, second in itertools.combinations(range(count), 2):
        order = list(range(count))
        order[first], order[second] = order[second], order[first]
        swapped = tuple(sorted((pin, truth_table(fn, count, order)) for pin, fn in cell["eval"].items()))
        if swapped == key:
            parent[root(second)] = root(first)
    classes = defaultdict(list)
    for index in range(count):
        classes[root(index)].append(inputs[index])
    return list(classes.values())


# proofs

class Prover:
    """Proves two nets equal, each in its own netlist, with an SMT solver on their cones."""

    def __init__(self, held, limit=20000, timeout_ms=20000):
        self.held = set(held)
        self.limit = limit
        self.timeout_ms = timeout_ms
        self.cache = {}
        self.queries = 0
        self.unproved = 0

    def free_key(self, design, net):
        if net.startswith("const:"):
            return "true" if net.endswith("1") else "false"
        source = design.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        if source[0] == "port":
            return "false" if net in self.held else f"port:{net}"
        name, pin = source
        kind = design.kind(name)
        if kind == "comb":
            return None
        return f"{kind}:{name}:{pin}"

    def cone(self, design, root, prefix, lines, symbols, free):
        """Defines the nets behind root; returns the symbol of root or None if the cone is too large."""
        stack = [root]
        count = 0
        while stack:
            net = stack[-1]
            if (prefix, net) in symbols:
                stack.pop()
                continue
            key = self.free_key(design, net)
            if key is not None:
                if key not in ("true", "false"):
                    if key not in free:
                        free[key] = f"v{len(free)}"
                    key = free[key]
                symbols[(prefix, net)] = key
                stack.pop()
                continue
            name, pin = design.driver[net]
            master, pins = design.instances[name]
            cell = design.cells[master]
            waiting = [pins[input_pin] for input_pin in cell["inputs"]
                       if input_pin in pins and (prefix, pins[input_pin]) not in symbols]
            if waiting:
                stack.extend(waiting)
                count += len(waiting)
                if count > self.limit:
                    return None
                continue
            stack.pop()
            arguments = [symbols[(prefix, pins[input_pin])] if input_pin in pins else "false"
                         for input_pin in cell["inputs"]]
            symbol = f"{prefix}{len(symbols)}"
            lines.append(f"(define-fun {symbol} () Bool {cell['smt'][pin].format(*arguments)})")
            symbols[(prefix, net)] = symbol
        return symbols[(prefix, root)]

    def equal(self, first, first_net, second, second_net, inverted=False):
        key = (id(first), first_net, id(second), second_net, inverted)
        if key in self.cache:
            return self.cache[key]
        lines = []
        symbols = {}
        free = {}
        a = self.cone(first, first_net, "a", lines, symbols, free)
        b = self.cone(second, second_net, "b", lines, symbols, free) if a is not None else None
        if a is None or b is None:
            self.cache[key] = False
            self.unproved += 1
            return False
        declarations = [f"(declare-const {symbol} Bool)" for symbol in free.values()]
        relation = "=" if inverted else "xor"
        script = "\n".join(["(set-option :timeout %d)" % self.timeout_ms] + declarations + lines +
                            [f"(assert ({relation} {a} {b}))", "(check-sat)"])
        self.queries += 1
        answer = subprocess.run(["z3", "-smt2", "-in"], input=script, capture_output=True, text=True)
        result = answer.stdout.strip() == "unsat"
        if answer.stdout.strip() not in ("sat", "unsat"):
            self.unproved += 1
        self.cache[key] = result
        return result


# verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        while tokens[position] != ("id", "module"):
            position += 1
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        while position < len(tokens):
            kind, value = tokens[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif kind == "id":
                position = self.instance(tokens, position)
            else:
                raise ValueError(f"unexpected {value}")

    def declaration(self, tokens, position):
        direction = tokens[position][1]
        position += 1
        bits = None
        if tokens[position] == ("sym", "["):
            msb, lsb = int(tokens[position + 1][1]), int(tokens[position + 3][1])
            bits = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        while tokens[position] != ("sym", ";"):
            kind, name = tokens[position]
            if kind == "id" and direction != "wire":
                for bit in (bits if bits is not None else [None]):
                    self.ports[name if bit is None else f"{name}[{bit}]"] = direction
            position += 1
        return position + 1

    def net(self, tokens, position):
        kind, net = tokens[position]
        if kind == "const":
            net = "const:" + net
        position += 1
        if tokens[position] == ("sym", "["):
            net = f"{net}[{tokens[position + 1][1]}]"
            position += 3
        return net, position

    def instance(self, tokens, position):
        master = tokens[position][1]
        name = tokens[position + 1][1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ("sym", ")"):
            if tokens[position] == ("sym", ","):
                position += 1
                continue
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("sym", "{"):
                position += 1
                bits = []
                while tokens[position] != ("sym", "}"):
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    net, position = self.net(tokens, position)
                    bits.append(net)
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
                position += 2
                continue
            net = None
            if tokens[position] != ("sym", ")"):
                net, position = self.net(tokens, position)
            position += 1
            if net is not None:
                pins[pin] = net
        self.instances[name] = [master, pins]
        return position + 2


# model of one netlist for simulation and editing

class Design:
    def __init__(self, netlist, cells, unchecked):
        self.cells = cells
        self.unchecked = unchecked
        self.ports = dict(netlist.ports)
        self.instances = {name: [master, dict(pins)] for name, (master, pins) in netlist.instances.items()}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                if pins:
                    raise SystemExit(f"eco: no liberty for cell {master}")
                cells[master] = {"inputs": [], "outputs": {}, "kind": "physical", "clock_pins": []}
        self.index()

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def is_output(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.cells[self.instances[name][0]]["outputs"]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def order(self):
        combinational = [name for name in self.instances if self.kind(name) == "comb"]
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in combinational:
            master, pins = self.instances[name]
            count = 0
            for pin in self.cells[master]["inputs"]:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "port" and self.kind(source[0]) == "comb":
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(result) != len(combinational):
            raise SystemExit(f"eco: combinational loop through {len(combinational) - len(result)} cells")
        return result

    def simulate(self, values):
        signature = {}

        def source_value(net):
            if net.startswith("const:"):
                return (MASK if net.endswith("1") else 0, 0)
            source = self.driver.get(net)
            if source is None:
                return free(f"undriven:{net}")
            if source[0] == "port":
                return free(f"port:{net}")
            name, pin = source
            kind = self.kind(name)
            if kind == "flop":
                return free(f"reg:{name}:{pin}")
            if kind == "macro":
                return free(f"macro:{name}:{pin}")
            if kind == "icg":
                return free(f"clock:{name}")
            raise KeyError(net)

        def free(key):
            if key not in values:
                values[key] = (random.getrandbits(WIDTH), 1 << len(values))
            return values[key]

        for net in self.driver:
            source = self.driver[net]
            if source[0] == "port" or self.kind(source[0]) != "comb":
                signature[net] = source_value(net)
        for name in self.order():
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = []
            support = 0
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is None:
                    inputs.append(0)
                    continue
                if net not in signature:
                    signature[net] = source_value(net)
                inputs.append(signature[net][0])
                support |= signature[net][1]
            for pin, evaluate in cell["eval"].items():
                if pin in pins:
                    signature[pins[pin]] = (evaluate(inputs, MASK), support)
        return signature

    def endpoints(self):
        """(instance or port, pin) of every place whose function must match."""
        for name, direction in self.ports.items():
            if direction == "output" and re.sub(r"\[\d+\]$", "", name) not in self.unchecked:
                yield ("port", name), name
        for name, (master, pins) in self.instances.items():
            kind = self.cells[master]["kind"]
            if kind == "flop":
                if "D" in pins:
                    yield (name, "D"), pins["D"]
            elif kind in ("icg", "macro"):
                for pin, net in pins.items():
                    if self.is_output(name, pin) or pin in self.cells[master]["clock_pins"] or pin in ("SE", "clk"):
                        continue
                    yield (name, pin), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--unchecked", nargs="*", default=["scan_out"], help="outputs that only the layout drives")
    parser.add_argument("--output", required=True, help="patch for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", default="spare_*", help="spare cells of the base, which the patch leaves alone")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    sys.setrecursionlimit(100000)
    cells = read_liberty(arguments.liberty, set(arguments.macros))
    base = Design(Netlist(arguments.base), cells, arguments.unchecked)
    # spare cells are the layout's stock, not logic: the patch neither reads nor removes them
    spares = [name for name in base.instances if fnmatch.fnmatchcase(name, arguments.spares)]
    for name in spares:
        del base.instances[name]
    base.index()
    print(f"eco: {len(spares)} spare cells of the base left out")
    new = Design(Netlist(arguments.new), cells, arguments.unchecked)
    values = {f"port:{port}": (0, 0) for port in arguments.hold}
    base_signature = base.simulate(values)
    new_signature = new.simulate(values)

    patch = Patch(base, new, base_signature, new_signature, values, Prover(arguments.hold))
    patch.plan()
    patch.build()
    patch.sweep()
    patch.check()
    patch.write(arguments.output)


class Patch:
    def __init__(self, base, new, base_signature, new_signature, values, prover):
        self.prover = prover
        self.origin = {}
        self.base = base
        self.new = new
        self.base_signature = base_signature
        self.new_signature = new_signature
        self.values = values
        self.want = {}
        self.retarget = {}
        self.dead = set()
        self.rewire = []
        self.added = {}
        self.new_nets = set()
        self.connections = []
        self.realized = {}
        self.counter = 0
        self.new_flops = [name for name, (master, _) in new.instances.items()
                          if cells_kind(new, name) == "flop" and name not in base.instances]
        self.lost_flops = [name for name, (master, _) in base.instances.items()
                           if cells_kind(base, name) == "flop" and name not in new.instances]
        self.classes = {}
        self.clocks = {}
        self.redrive = []
        self.original_driver = dict(base.driver)
        self.unloaded = {name for name in base.instances if cells_kind(base, name) == "comb" and
                         not any(base.loads.get(net) for pin, net in base.instances[name][1].items()
                                 if base.is_output(name, pin))}

    # which base pins must carry another function

    def plan(self):
        base, new = self.base, self.new
        new_endpoints = dict(new.endpoints())
        changed = 0
        for point, net in base.endpoints():
            if point[0] in self.lost_flops:
                self.want[point] = "dead"
                continue
            target = new_endpoints.get(point)
            if target is None:
                raise SystemExit(f"eco: endpoint {point} has no counterpart in the new netlist")
            if self.new_signature.get(target) == self.base_signature.get(net):
                self.want[point] = "keep"
            else:
                self.want[point] = target
                changed += 1
        print(f"eco: {changed} endpoints change, {len(self.new_flops)} registers are new, "
              f"{len(self.lost_flops)} are gone")

        for name in reversed(base.order()):
            self.plan_gate(name)
        for net, source in list(base.driver.items()):
            if source[0] == "port" or base.kind(source[0]) != "comb":
                self.plan_net(net, retargetable=False)

    def load_wants(self, net):
        wants = []
        for load in self.base.loads.get(net, []):
            wants.append((load, self.want.get(load, "keep")))
        return wants

    def plan_net(self, net, retargetable):
        """Decides one base net; returns the new net it is retargeted to, or None."""
        live = [(load, want) for load, want in self.load_wants(net) if want != "dead"]
        if not live:
            return "dead"
        changes = [(load, want) for load, want in live if want != "keep"]
        if not changes:
            return None
        # repair shares buffers between loads that the change may part: the net follows most of them
        if retargetable and len(changes) == len(live):
            groups = defaultdict(list)
            for load, want in changes:
                groups[want].append((load, want))
            largest = max(groups.values(), key=len)
            for load, want in changes:
                if (load, want) not in largest:
                    self.rewire.append((load, want))
            return largest[0][1]
        for load, want in changes:
            self.rewire.append((load, want))
        return None

    def plan_gate(self, name):
        base = self.base
        master, pins = base.instances[name]
        cell = base.cells[master]
        outputs = [pins[pin] for pin in cell["outputs"] if pin in pins]
        single = len(outputs) == 1 and len(cell["outputs"]) == 1
        decisions = [self.plan_net(net, retargetable=single) for net in outputs]
        if all(decision == "dead" for decision in decisions):
            self.dead.add(name)
            for pin in cell["inputs"]:
                self.want[(name, pin)] = "dead"
            return
        target = decisions[0] if single else None
        if target is None or target == "dead":
            return
        if self.match(name, target):
            self.retarget[outputs[0]] = target
            return
        followers = [(load, want) for load, want in self.load_wants(outputs[0]) if want == target]
        # a net of many loads keeps its wire and loads, and a buffer from the new logic drives it
        if len(followers) > 2:
            self.redrive.append((outputs[0], target, name))
        else:
            self.rewire.extend(followers)
        self.dead.add(name)
        for pin in cell["inputs"]:
            self.want[(name, pin)] = "dead"

    def target_signature(self, target):
        if isinstance(target, tuple):
            value, support = self.new_signature[target[1]]
            return (MASK ^ value, support)
        return self.new_signature[target]

    def match(self, name, target):
        """Keeps a base gate and rewires its inputs if the new net's driver is the same kind."""
        base, new = self.base, self.new
        master, pins = base.instances[name]
        cell = base.cells[master]

        # repair's buffers and inverters pass the wanted function on, inverted through an inverter
        if is_buffer(base, name):
            self.want[(name, "A")] = target
            return True
        if is_inverter(base, name):
            self.want[(name, "A")] = target[1] if isinstance(target, tuple) else ("not", target)
            return True
        if isinstance(target, tuple):
            return False
        source = new.driver.get(target)
        while source and source[0] != "port" and new.kind(source[0]) == "comb" and is_buffer(new, source[0]):
            target = new.instances[source[0]][1]["A"]
            source = new.driver.get(target)
        if not source or source[0] == "port" or new.kind(source[0]) != "comb":
            return False
        new_master, new_pins = new.instances[source[0]]
        new_cell = new.cells[new_master]
        if new_cell["key"] != cell["key"]:
            return False
        if master not in self.classes:
            self.classes[master] = symmetric_classes(cell)
        for group in self.classes[master]:
            wanted = [new_pins.get(pin) for pin in group]
            for pin in group:
                net = pins.get(pin)
                have = self.base_signature.get(net)
                pick = next((w for w in wanted if w is not None and self.new_signature.get(w) == have
                             and self.prover.equal(base, net, new, w)), None)
                if pick is None:
                    continue
                wanted.remove(pick)
                self.want[(name, pin)] = "keep"
            for pin in group:
                if (name, pin) in self.want:
                    continue
                self.want[(name, pin)] = wanted.pop(0)
        return True

    # new logic

    def carried(self):
        """Base nets by the signature they carry after the patch."""
        table = {}
        for net, source in self.base.driver.items():
            # every input reaches the logic through its port buffer, whose output carries the same
            # function, so a port net is never loaded directly. A buffer that the base leaves unloaded
            # counts as live.
            if source[0] == "port" or (source[0] in self.dead and source[0] not in self.unloaded):
                continue
            # a retargeted net may lie behind the pin that asks for it, so only unchanged nets are reused
            if net in self.retarget:
                continue
            signature = self.base_signature.get(net)
            if signature is None or net.startswith("const:"):
                continue
            if source[0] != "port" and self.base.kind(source[0]) in ("icg",):
                continue
            candidates = table.setdefault(signature, [])
            if len(candidates) < 8:
                candidates.append(("base", net))
        return table

    def build(self):
        self.table = self.carried()
        self.flop_queue = []
        for load, want in self.rewire:
            self.connections.append((load, self.realize(want)))
        for net, target, old in self.redrive:
            source = self.realize(target)
            name = self.cell_name()
            self.added[name] = "BUFx2_ASAP7_75t_L"
            self.connections.append(((name, "A"), source))
            self.connections.append(((name, "Y"), ("base", net)))
        while self.flop_queue:
            name = self.flop_queue.pop()
            master, pins = self.new.instances[name]
            for pin, net in pins.items():
                if pin == "D":
                    self.connections.append(((name, "D"), self.realize(net)))
                elif pin == "CLK":
                    self.clocks[name] = self.clock_root(net)

    def clock_root(self, net):
        new = self.new
        for _ in range(64):
            source = new.driver.get(net)
            if source is None:
                raise SystemExit(f"eco: clock net {net} has no driver")
            if source[0] == "port":
                return f"port {net}"
            if new.kind(source[0]) == "icg":
                return f"inst {source[0]}"
            net = new.instances[source[0]][1]["A"]
        raise SystemExit(f"eco: no clock root behind {net}")

    def realize(self, net):
        """A base net or a new one that carries the new netlist's net, or its complement."""
        if net in self.realized:
            return self.realized[net]
        if isinstance(net, tuple):
            return self.realize_complement(net)
        signature = self.new_signature[net]
        source = self.new.driver.get(net)
        if source and source[0] != "port" and self.new.kind(source[0]) == "flop" and source[0] in self.new_flops:
            name = source[0]
            if name not in self.added:
                self.added[name] = self.new.instances[name][0]
                self.flop_queue.append(name)
            result = ("new", self.net_name(net))
            self.connections.append(((name, source[1]), result))
            self.realized[net] = result
            return result
        result = self.reuse(signature, net, False)
        if result is not None:
            self.realized[net] = result
            return result
        if signature in ((0, 0), (MASK, 0)):
            name = self.cell_name()
            high = signature[0] == MASK
            self.added[name] = "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L"
            result = ("new", self.net_name(net))
            self.connections.append(((name, "H" if high else "L"), result))
            self.realized[net] = result
            return result
        if source is None or source[0] == "port" or self.new.kind(source[0]) != "comb":
            raise SystemExit(f"eco: cannot build net {net} of the new netlist")
        master, pins = self.new.instances[source[0]]
        if is_buffer(self.new, source[0]):
            result = self.realize(pins["A"])
            self.realized[net] = result
            return result
        cell = self.new.cells[master]
        inputs = {pin: self.realize(pins[pin]) for pin in cell["inputs"] if pin in pins}
        name = self.cell_name()
        self.added[name] = master
        result = ("new", self.net_name(net))
        self.realized[net] = result
        self.remember(signature, result, net, False)
        for pin, source_net in inputs.items():
            self.connections.append(((name, pin), source_net))
        for pin, out in pins.items():
            if pin in cell["outputs"]:
                if out == net:
                    self.connections.append(((name, pin), result))
                else:
                    self.realized[out] = ("new", self.net_name(out))
                    self.connections.append(((name, pin), self.realized[out]))
        return result

    def realize_complement(self, target):
        signature = self.target_signature(target)
        inner = target[1]
        source = self.new.driver.get(inner)
        result = self.reuse(signature, inner, True)
        if result is not None:
            pass
        elif source and source[0] != "port" and self.new.kind(source[0]) == "comb" and is_inverter(self.new, source[0]):
            result = self.realize(self.new.instances[source[0]][1]["A"])
        else:
            driven = self.realize(inner)
            name = self.cell_name()
            self.added[name] = "INVx1_ASAP7_75t_L"
            result = ("new", self.net_name(target))
            self.connections.append(((name, "A"), driven))
            self.connections.append(((name, "Y"), result))
            self.remember(signature, result, inner, True)
        self.realized[target] = result
        return result

    def remember(self, signature, result, net, inverted):
        self.table.setdefault(signature, []).append(result)
        self.origin[result] = (net, inverted)

    def reuse(self, signature, net, inverted):
        """A net already there whose function is proved equal to the new net (or its complement)."""
        for candidate in self.table.get(signature, []):
            if candidate[0] == "base":
                if self.prover.equal(self.base, candidate[1], self.new, net, inverted):
                    return candidate
            else:
                source, source_inverted = self.origin[candidate]
                if self.prover.equal(self.new, source, self.new, net, inverted != source_inverted):
                    return candidate
        return None

    def cell_name(self):
        self.counter += 1
        return f"eco_cell_{self.counter}"

    def net_name(self, net):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.add(name)
        return name

    # apply to the model, sweep and check

    def sweep(self):
        base = self.base
        for name, master in self.added.items():
            base.instances[name] = [master, {}]
        for (name, pin), (kind, net) in self.connections:
            if name == "port":
                raise SystemExit("eco: a port would be rewired")
            base.instances[name][1][pin] = net
        for name in self.lost_flops + [old for _, _, old in self.redrive]:
            del base.instances[name]
        base.index()
        removed = set(self.lost_flops) | {old for _, _, old in self.redrive}
        changed = True
        while changed:
            changed = False
            for name in list(base.instances):
                master, pins = base.instances[name]
                cell = base.cells[master]
                if cell["kind"] != "comb" or name in self.added or name in self.unloaded:
                    continue
                outputs = [pins.get(pin) for pin in cell["outputs"]]
                if any(net is not None and base.loads.get(net) for net in outputs):
                    continue
                del base.instances[name]
                removed.add(name)
                changed = True
            base.index()
        self.removed = sorted(removed)

    def check(self):
        base, new = self.base, self.new
        values = dict(self.values)
        signature = base.simulate(values)
        new_endpoints = dict(new.endpoints())
        failures = 0
        for point, net in base.endpoints():
            target = new_endpoints.get(point)
            if target is None or signature.get(net) != self.new_signature.get(target):
                failures += 1
                if failures <= 20:
                    print(f"eco: endpoint {point} differs after the patch")
        missing = set(new_endpoints) - {point for point, _ in base.endpoints()}
        for point in sorted(missing)[:20]:
            print(f"eco: endpoint {point} is missing after the patch")
        if failures or missing:
            raise SystemExit(f"eco: {failures + len(missing)} endpoints differ after the patch")
        print(f"eco: patched netlist matches the new one at {len(new_endpoints)} endpoints in simulation")

        # every changed or new endpoint is proved, the unchanged ones rest on simulation
        proved = 0
        for point, net in base.endpoints():
            if self.want.get(point, "new") == "keep":
                continue
            if not self.prover.equal(base, net, new, new_endpoints[point]):
                raise SystemExit(f"eco: endpoint {point} is not proved equal after the patch")
            proved += 1
        print(f"eco: {proved} changed or new endpoints proved equal, {self.prover.queries} proofs in all")

    def write(self, path):
        with open(path, "w") as handle:
            for name, master in sorted(self.added.items()):
                kind = "flop" if name in self.new_flops else "cell"
                handle.write(f"add {kind} {{{name}}} {master}\n")
            for net in sorted(self.new_nets):
                handle.write(f"net {net}\n")
            for (name, pin), (kind, net) in self.connections:
                if kind == "new":
                    handle.write(f"connect {{{name}}} {pin} net {net}\n")
                else:
                    source = self.base_driver_of(net)
                    handle.write(f"connect {{{name}}} {pin} {source}\n")
            for name, root in sorted(self.clocks.items()):
                handle.write(f"clock {{{name}}} {root}\n")
            for name in self.removed:
                handle.write(f"remove {{{name}}}\n")
        flops = len([n for n in self.added if n in self.new_flops])
        print(f"eco: {len(self.added)} cells to add ({flops} registers), {len(self.removed)} to remove, "
              f"{len(self.connections)} pins to connect, {len(self.retarget)} base nets take a new function")

    def base_driver_of(self, net):
        source = self.original_driver[net]
        if source[0] == "port":
            return f"port {source[1]}"
        return f"pin {{{source[0]}}} {source[1]}"


def cells_kind(design, name):
    return design.cells[design.instances[name][0]]["kind"]


def is_inverter(design, name):
    cell = design.cells[design.instances[name][0]]
    return cell["inputs"] == ["A"] and len(cell["outputs"]) == 1 and \
        list(cell["key"][1])[0][1] == 0b01


def is_buffer(design, name):
    cell = design.cells[design.instances[name][0]]
    return cell["inputs"] == ["A"] and len(cell["outputs"]) == 1 and \
        list(cell["key"][1])[0][1] == 0b10


if __name__ == "__main__":
    main()
