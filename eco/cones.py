#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import random
import re
import subprocess
import sys

# NETLIST READER

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search("[xXzZ?]", digits):
        return ["1'b0"] * int(width)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class Netlist:
    """A flat gate-level module: instances with their pin to net map, and ports."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.parent = {}
        self.parse()
        self.tokens = None
        self.instances = {name: (cell, {pin: self.find(net) for pin, net in pins.items()})
                          for name, (cell, pins) in self.instances.items()}
        self.ports = {self.find(bit): (bit, direction) for bit, direction in self.ports.items()}

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports stay the names of their nets.
        if second.startswith("1'b") or second in self.ports:
            first, second = second, first
        self.parent[second] = first

    def expression(self, index):
        tokens = self.tokens
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                more, index = self.expression(index)
                bits += more
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if re.match(r"\d+'", token):
            return constant_bits(token), index + 1
        name = unescape(token)
        index += 1
        if tokens[index] == "[":
            if tokens[index + 2] == ":":
                return bus_bits(name, int(tokens[index + 1]), int(tokens[index + 3])), index + 5
            return ["%s[%s]" % (name, tokens[index + 1])], index + 3
        if name in self.vectors:
            return bus_bits(name, *self.vectors[name]), index
        return [name], index

    def parse(self):
        tokens = self.tokens
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                index = tokens.index(";", index) + 1
            elif token == "endmodule":
                index += 1
            elif token in ("input", "output", "inout", "wire", "reg"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = unescape(tokens[index])
                        if span:
                            self.vectors[name] = span
                        if token in ("input", "output", "inout"):
                            for bit in (bus_bits(name, *span) if span else [name]):
                                self.ports[bit] = token
                    index += 1
                index += 1
            elif token == "assign":
                left, index = self.expression(index + 1)
                right, index = self.expression(index + 1)
                for first, second in zip(left, right):
                    self.join(first, second)
                index += 1
            else:
                cell, name = token, unescape(tokens[index + 1])
                index += 3
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    index += 3
                    bits = []
                    if tokens[index] != ")":
                        bits, index = self.expression(index)
                    index += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for position, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - position)] = bit
                self.instances[name] = (cell, pins)
                index += 2


# CELL FUNCTIONS

class Function:
    """A Liberty function, evaluated on bit vectors held as integers and
    written as BLIF gates."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError("cannot read function %r" % text)
        self.tokens = None

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        tree = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.both())
        return tree

    def both(self):
        tree = self.exclusive()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            tree = ("and", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.unary())
        token = self.take()
        if token == "(":
            tree = self.either()
            self.take()
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def evaluate(self, values, mask, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "constant":
            return mask if tree[1] else 0
        if kind == "not":
            return mask & ~self.evaluate(values, mask, tree[1])
        first = self.evaluate(values, mask, tree[1])
        second = self.evaluate(values, mask, tree[2])
        if kind == "and":
            return first & second
        if kind == "or":
            return first | second
        return first ^ second

    def blif(self, names, output, fresh, lines, tree=None):
        """Gates for the function, with names[pin] as inputs, driving output."""
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            lines.append(".names %s %s\n1 1" % (names[tree[1]], output))
        elif kind == "constant":
            lines.append(".names %s%s" % (output, "\n1" if tree[1] else ""))
        elif kind == "not":
            inner = fresh()
            self.blif(names, inner, fresh, lines, tree[1])
            lines.append(".names %s %s\n0 1" % (inner, output))
        else:
            first, second = fresh(), fresh()
            self.blif(names, first, fresh, lines, tree[1])
            self.blif(names, second, fresh, lines, tree[2])
            cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(".names %s %s %s\n%s" % (first, second, output, cover))


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1).split("_ASAP7")[0]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^)\"]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = Function(match.group(1))
    return functions


# CELL LIBRARY AND START DATABASE

class Master:
    def __init__(self, fields):
        self.name = fields[1]
        self.type = fields[2]
        self.width, self.height = int(fields[3]), int(fields[4])
        self.inputs, self.outputs = [], []
        for field in fields[5:]:
            pin, direction, signal = field.rsplit(":", 2)
            pin = unescape(pin)
            if signal in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                self.outputs.append(pin)
            elif direction == "INPUT":
                self.inputs.append(pin)
        self.stem = self.name.split("_ASAP7")[0]
        match = re.match(r"^(.*?)x(p?\d.*)$", self.stem)
        self.base = match.group(1) if match else self.stem
        if self.type == "BLOCK" or re.match(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)", self.base):
            self.kind = "register"
        elif not self.inputs and not self.outputs:
            self.kind = "physical"
        elif self.base in ("TIELO", "TIEHI"):
            self.kind = "tie"
        elif self.base == "BUF" or re.match(r"^HB\d$", self.base):
            self.kind = "buffer"
        else:
            self.kind = "gate"


class Layout:
    """Units, cell masters, places and ports of the start database."""

    def __init__(self, path):
        self.masters = {}
        self.cells = {}
        self.ports = {}
        self.raw = {}
        for line in open(path):
            fields = line.split()
            if fields[0] == "units":
                self.units = int(fields[1])
            elif fields[0] == "row":
                self.row = int(fields[1])
            elif fields[0] == "master":
                master = Master(fields)
                self.masters[master.name] = master
            elif fields[0] == "inst":
                name = unescape(fields[1])
                self.raw[name] = fields[1]
                box = tuple(int(value) for value in fields[5:9])
                self.cells[name] = (fields[2], fields[3], fields[4] == "1", box)
            elif fields[0] == "port":
                name = unescape(fields[1])
                self.raw["port:" + name] = fields[1]
                self.ports[name] = (int(fields[3]), int(fields[4]))

    def centre(self, name):
        box = self.cells[name][3]
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# SIMULATION

def register_name(name):
    """A register's name without Yosys's suffix for its flop type, which
    changes where a select becomes a synchronous set or reset."""
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name)


class Stimulus:
    """One random vector for each leaf, shared by every netlist. Registers,
    macros, ports and undriven nets are leaves."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.values = {}

    def leaf(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.width)
        return self.values[key]


class Graph:
    def __init__(self, netlist, masters, functions, stimulus, tag):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.stimulus = stimulus
        self.tag = tag
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.instance_of = {}
        for name, (cell, pins) in netlist.instances.items():
            master = masters.get(cell)
            if master is None:
                sys.exit("cones: %s: cell %s of %s is not in the library" % (tag, cell, name))
            if master.kind == "register":
                self.instance_of[register_name(name)] = name
            for pin, net in pins.items():
                if pin in master.outputs:
                    self.driver[net] = (name, pin)
                elif pin in master.inputs:
                    self.loads[net].append((name, pin))
        for net, (bit, direction) in netlist.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        self.values = {}

    def master(self, name):
        return self.masters[self.netlist.instances[name][0]]

    def inputs_of(self, name):
        return {pin: net for pin, net in self.netlist.instances[name][1].items() if pin in self.master(name).inputs}

    def leaf_key(self, net):
        """The leaf that a net is, or None for the output of a gate."""
        if net.startswith("1'b"):
            return ("constant", net)
        source = self.driver.get(net)
        if source is None:
            return ("constant", "1'b0")
        if source[0] == "port":
            return ("port", source[1])
        master = self.master(source[0])
        if master.kind == "register":
            return ("register", register_name(source[0]), source[1])
        if master.kind == "tie":
            return ("constant", "1'b0" if master.base == "TIELO" else "1'b1")
        return None

    def exact_leaf(self, net):
        """The leaf behind a net and any buffers, or None."""
        while True:
            key = self.leaf_key(net)
            if key is not None:
                return key
            name, pin = self.driver[net]
            if self.master(name).kind != "buffer":
                return None
            net = next(iter(self.inputs_of(name).values()))

    def function(self, name, pin):
        master = self.master(name)
        function = self.functions.get((master.stem, pin))
        if function is None:
            sys.exit("cones: no Liberty function for %s/%s" % (master.name, pin))
        return function

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "constant":
                    self.values[current] = self.stimulus.mask if key[1] == "1'b1" else 0
                else:
                    self.values[current] = self.stimulus.leaf(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inputs = self.inputs_of(name)
            waiting = [other for other in inputs.values() if other not in self.values]
            if waiting:
                if len(stack) > 4 * len(self.driver):
                    sys.exit("cones: %s: combinational loop at %s" % (self.tag, current))
                stack += waiting
                continue
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[current] = self.function(name, pin).evaluate(values, self.stimulus.mask)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Inputs of registers and macros, and output ports, with the net at each."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            master = self.masters[cell]
            if master.kind != "register":
                continue
            for pin in master.inputs:
                if pin in pins:
                    points[(register_name(name), pin)] = pins[pin]
        for net, (bit, direction) in self.netlist.ports.items():
            if direction == "output":
                points[("port", bit)] = net
        return points


# EQUIVALENCE OF THE NEW CONES

class Cones:
    """Cones written as BLIF for ABC. A node is (graph, net) for a net of a
    netlist, or ("new", net) for a net that the patch makes."""

    def __init__(self, new_driver):
        self.new_driver = new_driver
        self.names = {}
        self.leaves = {}
        self.lines = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return "t%d" % self.count

    def name(self, node):
        if node in self.names:
            return self.names[node]
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            graph, net = current
            if graph == "new" and self.new_driver[net][0] == "constant":
                output = self.fresh()
                self.lines.append(".names %s%s" % (output, "\n1" if self.new_driver[net][1] == "1'b1" else ""))
                self.names[current] = output
                stack.pop()
                continue
            if graph == "new" and self.new_driver[net][0] == "buffer":
                inner = self.new_driver[net][1]
                if inner not in self.names:
                    stack.append(inner)
                    continue
                self.names[current] = self.names[inner]
                stack.pop()
                continue
            if graph == "new":
                source_graph, name, pin, inputs = self.new_driver[net]
            else:
                key = graph.leaf_key(net)
                if key is not None:
                    if key[0] == "constant":
                        output = self.fresh()
                        self.lines.append(".names %s%s" % (output, "\n1" if key[1] == "1'b1" else ""))
                    else:
                        output = self.leaves.setdefault(key, "l%d" % len(self.leaves))
                    self.names[current] = output
                    stack.pop()
                    continue
                source_graph = graph
                name, pin = graph.driver[net]
                inputs = {input_pin: (graph, input_net) for input_pin, input_net in graph.inputs_of(name).items()}
            waiting = [other for other in inputs.values() if other not in self.names]
            if waiting:
                stack += waiting
                continue
            output = self.fresh()
            names = {input_pin: self.names[other] for input_pin, other in inputs.items()}
            source_graph.function(name, pin).blif(names, output, self.fresh, self.lines)
            self.names[current] = output
            stack.pop()
        return self.names[node]

    def write(self, path, outputs, leaves):
        body = []
        for index, node in enumerate(outputs):
            body.append(".names %s o%d\n1 1" % (self.name(node), index))
        with open(path, "w") as blif:
            blif.write(".model cones\n.inputs %s\n.outputs %s\n" % (
                " ".join("l%d" % index for index in range(leaves)), " ".join("o%d" % index for index in range(len(outputs)))))
            blif.write("\n".join(self.lines + body) + "\n.end\n")


def prove(targets, realized, new_driver, work):
    """Endpoints whose realized cone ABC cannot prove equal to the patched netlist's."""
    first = Cones(new_driver)
    second = Cones(new_driver)
    second.leaves = first.leaves
    outputs = targets
    for node in outputs:
        first.name(node)
    for node in realized:
        second.name(node)
    first_path = os.path.join(work, "patched.blif")
    second_path = os.path.join(work, "realized.blif")
    first.write(first_path, outputs, len(first.leaves))
    second.write(second_path, realized, len(first.leaves))
    result = subprocess.run(["yosys-abc", "-c", "cec -T 600 %s %s" % (first_path, second_path)],
                            capture_output=True, text=True)
    result.stdout = "\n".join(line for line in result.stdout.splitlines() if not line.startswith("INPUT:"))
    if "Networks are equivalent" in result.stdout:
        return []
    match = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", result.stdout)
    if not match:
        sys.exit("cones: ABC gave no verdict:\n" + result.stdout[-2000:])
    return [int(name[1:]) for name in match.group(1).split() if re.match(r"^o\d+$", name)]


def differing(first, second, points, work):
    """Endpoints whose cones differ between two netlists, by ABC, taking the
    failing ones out until the rest are proved equal."""
    remaining = list(points)
    found = []
    while remaining:
        failing = set(prove([(first[0], first[1][point]) for point in remaining],
                            [(second[0], second[1][point]) for point in remaining], {}, work))
        if not failing:
            break
        found += [point for index, point in enumerate(remaining) if index in failing]
        remaining = [point for index, point in enumerate(remaining) if index not in failing]
    return sorted(found)


def cone_values(node, new_driver, placed):
    """Simulated values of the layout's signals that a realized cone reuses."""
    values = set()
    stack = [node]
    seen = set()
    while stack:
        graph, net = stack.pop()
        if (graph, net) in seen:
            continue
        seen.add((graph, net))
        if graph == "new":
            driver = new_driver[net]
            if driver[0] == "buffer":
                stack.append(driver[1])
            elif driver[0] != "constant":
                stack += list(driver[3].values())
        elif placed.exact_leaf(net) is None:
            values.add(placed.value(net))
    return values


# PATCH

def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Carry the changed registers' fan-in cones of a new synthesis into a placed database.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--places", required=True, help="cells, places and masters of the start database")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files that give the cell functions")
    parser.add_argument("--plan", required=True, help="patch for cones_apply.tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=8192, help="random vectors a leaf")
    parser.add_argument("--repeater", default="BUFx4_ASAP7_75t_R", help="buffer for long new nets")
    parser.add_argument("--repeater-distance", type=float, default=60.0, help="um between repeaters")
    parser.add_argument("--spare-radius", type=float, default=20.0, help="um from a new cell's place within which a spare may serve")
    parser.add_argument("--clear-margin", type=float, default=1.5, help="um of filler cleared beside each new cell")
    arguments = parser.parse_args()

    layout = Layout(arguments.places)
    functions = read_functions(arguments.liberty)
    stimulus = Stimulus(arguments.vectors, 1)
    frozen = Graph(Netlist(arguments.frozen), layout.masters, functions, stimulus, "frozen")
    patched = Graph(Netlist(arguments.patched), layout.masters, functions, stimulus, "patched")
    placed = Graph(Netlist(arguments.layout), layout.masters, functions, stimulus, "layout")
    report = open(arguments.report, "w")

    def say(text):
        print("cones: " + text)
        report.write(text + "\n")

    # CHANGED ENDPOINTS

    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    lost = sorted(set(frozen_points) - set(patched_points))
    gained = sorted(set(patched_points) - set(frozen_points))
    if lost or gained:
        for point in lost[:20]:
            say("only in the frozen netlist: %s/%s" % point)
        for point in gained[:20]:
            say("only in the patched netlist: %s/%s" % point)
        sys.exit("cones: the two syntheses differ in registers, macros or ports (%d and %d endpoints)" % (len(lost), len(gained)))

    work = os.path.join(os.path.dirname(os.path.abspath(arguments.plan)), "proof")
    os.makedirs(work, exist_ok=True)
    # Endpoints that random vectors tell apart have changed. ABC then proves
    # the rest equal, or finds those that only rare vectors would show.
    simulated = sorted(point for point in patched_points
                       if frozen.value(frozen_points[point]) != patched.value(patched_points[point]))
    rest = sorted(set(patched_points) - set(simulated))
    changed = sorted(simulated + differing((frozen, frozen_points), (patched, patched_points), rest, work))
    say("%d endpoints, %d with changed logic (%d of them seen in %d random vectors)"
        % (len(patched_points), len(changed), len(set(simulated) & set(changed)), stimulus.width))
    for name, pin in changed:
        say("  changed %s/%s" % (name, pin))

    # The layout's registers are scan flops with the same D and QN as the
    # synthesized ones, so every data input must read as in the frozen
    # netlist. Scan outputs are the exception.
    placed_points = placed.endpoints()
    compared = [point for point in frozen_points if point[1] == "D" or point[0] == "port"]

    # The floorplan's eliminate_dead_logic removes registers whose outputs
    # drive nothing, which synthesis keeps where the RTL marks them keep.
    # Such a register may be missing from the layout, and any other may not.
    def unloaded(point):
        name = frozen.instance_of.get(point[0])
        if name is None:
            return False
        pins = frozen.netlist.instances[name][1]
        return not any(frozen.loads.get(pins[pin]) for pin in frozen.master(name).outputs if pin in pins)

    missing = [point for point in compared if point not in placed_points]
    removed_dead = [point for point in missing if unloaded(point)]
    missing = [point for point in missing if point not in removed_dead]
    if removed_dead:
        say("%d registers of the frozen netlist drive nothing and are not in the layout" % len(removed_dead))
        for point in removed_dead:
            say("  unloaded %s/%s" % point)
    if missing:
        for point in missing[:20]:
            say("  missing %s/%s" % point)
        sys.exit("cones: %d register data inputs or output ports of the frozen netlist are missing from the layout" % len(missing))
    compared = [point for point in compared if point in placed_points]
    mismatched = [point for point in compared
                  if placed.value(placed_points[point]) != frozen.value(frozen_points[point])]
    say("%d of %d register data inputs and output ports of the layout differ from the frozen netlist in simulation"
        % (len(mismatched), len(compared)))
    for point in mismatched[:20]:
        say("  differs %s/%s" % point)
    if set(mismatched) & set(changed):
        sys.exit("cones: changed endpoints of the start database do not match the frozen netlist")

    # Signals that the layout already carries, by the cell pin or port that
    # drives them. Spare gates and constant vectors are left out. A match of
    # vectors is only a candidate: ABC proves the cones that use it below.
    # Registers, macros and ports, and the buffers behind them, are kept
    # apart by name, since a gate can match a leaf's vector and not be it.
    sources = collections.defaultdict(list)
    leaf_sources = collections.defaultdict(list)
    for net, source in placed.driver.items():
        if source[0] != "port":
            master = placed.master(source[0])
            if master.kind not in ("gate", "buffer", "register") or source[0].startswith("spare"):
                continue
        key = placed.exact_leaf(net)
        if key is not None:
            if key[0] != "constant":
                leaf_sources[key].append(source)
            continue
        value = placed.value(net)
        if value != 0 and value != stimulus.mask:
            sources[value].append(source)

    def place_of(source):
        if source[0] == "port":
            return layout.ports[source[1]]
        return layout.centre(source[0])

    def source_net(source):
        if source[0] == "port":
            return next(net for net, item in placed.netlist.ports.items() if item[0] == source[1])
        return placed.netlist.instances[source[0]][1][source[1]]

    # A changed register is often reached through a chain of buffers that
    # serves it alone, as on a long wire. The new cone then drives the head
    # of that chain, and the chain and its wires stay as they are.
    def chain_start(name, pin):
        net = placed.netlist.instances[name][1][pin]
        while True:
            source = placed.driver.get(net)
            if source is None or source[0] == "port" or len(placed.loads[net]) != 1:
                return (name, pin)
            master = placed.master(source[0])
            if master.kind != "buffer" or layout.cells[source[0]][2]:
                return (name, pin)
            name, pin = source[0], master.inputs[0]
            net = placed.netlist.instances[name][1][pin]

    # NEW CONE CELLS

    # A reused signal that ABC cannot prove is struck off and the cones are
    # built again, until the proof holds.
    distrusted = set()
    for attempt in range(20):
        cells = {}          # new cell -> (master, patched instance)
        connections = []    # (cell, pin, reference)
        outputs = {}        # patched netlist's (instance, pin) -> new net
        counter = collections.Counter()

        def realize(net):
            key = patched.exact_leaf(net)
            if key is not None:
                if key[0] == "constant":
                    return ("constant", key[1])
                if key not in leaf_sources:
                    sys.exit("cones: leaf %s of the patched netlist is not in the layout" % (key,))
                return ("leaf", key)
            value = patched.value(net)
            if value in sources and value not in distrusted:
                return ("signal", value)
            name, pin = patched.driver[net]
            master = patched.master(name)
            if master.kind == "buffer":
                return realize(next(iter(patched.inputs_of(name).values())))
            if (name, pin) not in outputs:
                cell = "eco_%d" % counter["cell"]
                counter["cell"] += 1
                cells[cell] = (master.name, name)
                for output in master.outputs:
                    outputs[(name, output)] = "eco_net_%d" % counter["net"]
                    counter["net"] += 1
                    connections.append((cell, output, ("new", outputs[(name, output)])))
                for input_pin, input_net in sorted(patched.inputs_of(name).items()):
                    connections.append((cell, input_pin, realize(input_net)))
            return ("new", outputs[(name, pin)])

        rewires = []
        for name, pin in changed:
            point = (name, pin) if name == "port" else chain_start(placed.instance_of[name], pin)
            rewires.append((point, realize(patched_points[(name, pin)])))

        # Constants get a tie cell of their own beside each load.
        def tie(reference):
            cell = "eco_tie_%d" % counter["tie"]
            counter["tie"] += 1
            low = reference[1] == "1'b0"
            cells[cell] = ("TIELOx1_ASAP7_75t_L" if low else "TIEHIx1_ASAP7_75t_L", None)
            net = "eco_net_%d" % counter["net"]
            counter["net"] += 1
            connections.append((cell, "L" if low else "H", ("new", net)))
            return ("new", net)

        for index, (cell, pin, reference) in enumerate(list(connections)):
            if reference[0] == "constant":
                connections[index] = (cell, pin, tie(reference))
        for index, (point, reference) in enumerate(rewires):
            if reference[0] == "constant":
                rewires[index] = (point, tie(reference))

        # PLACES

        # Each new cell goes to the mean place of its drivers and of the new
        # cells that it drives, the layout's cells fixed and the new ones
        # relaxed in turns. The cone so stays by its inputs, and a far
        # endpoint is reached through repeaters below.
        neighbours = collections.defaultdict(list)
        net_cells = collections.defaultdict(list)
        for cell, pin, reference in connections:
            if reference[0] == "new":
                net_cells[reference[1]].append(cell)
        def candidates(reference):
            return leaf_sources[reference[1]] if reference[0] == "leaf" else sources[reference[1]]

        for cell, pin, reference in connections:
            if reference[0] in ("signal", "leaf"):
                neighbours[cell].append(("fixed", place_of(candidates(reference)[0])))
            else:
                neighbours[cell] += [("cell", other) for other in net_cells[reference[1]] if other != cell]
        middle = (sum(box[0] + box[2] for _, _, _, box in layout.cells.values()) / 2 / len(layout.cells),
                  sum(box[1] + box[3] for _, _, _, box in layout.cells.values()) / 2 / len(layout.cells))
        places = {cell: middle for cell in cells}
        for _ in range(50):
            for cell in cells:
                points = [item[1] if item[0] == "fixed" else places[item[1]] for item in neighbours[cell]]
                if points:
                    places[cell] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))

        # REPEATERS

        # A new cone that ends far from its endpoint drives it through a
        # chain of buffers, one for each repeater distance, laid out on the
        # line between them from the cone's last cell on, so that no gate of
        # the cone drives the long wire itself.
        drivers = {reference[1]: cell for cell, pin, reference in connections
                   if reference[0] == "new" and pin in layout.masters[cells[cell][0]].outputs}
        spacing = arguments.repeater_distance * layout.units
        for index, (point, reference) in enumerate(rewires):
            if reference[0] != "new":
                continue
            root = drivers[reference[1]]
            load = layout.ports[point[1]] if point[0] == "port" else layout.centre(point[0])
            start = places[root]
            count = int((abs(load[0] - start[0]) + abs(load[1] - start[1])) // spacing)
            net = reference[1]
            for step in range(1, count + 1):
                cell = "eco_%d" % counter["cell"]
                counter["cell"] += 1
                cells[cell] = (arguments.repeater, None)
                output = "eco_net_%d" % counter["net"]
                counter["net"] += 1
                connections.append((cell, "A", ("new", net)))
                connections.append((cell, "Y", ("new", output)))
                fraction = (step - 1) / count
                places[cell] = (start[0] + fraction * (load[0] - start[0]), start[1] + fraction * (load[1] - start[1]))
                net = output
            rewires[index] = (point, ("new", net))

        # A reused signal is taken from the nearest of the layout's cells
        # that drive it, so that a new load joins the nearest buffer of a
        # long net.
        def nearest(reference, place):
            return min(candidates(reference),
                       key=lambda source: abs(place_of(source)[0] - place[0]) + abs(place_of(source)[1] - place[1]))

        joins = {}          # (cell or endpoint, pin) -> layout source
        for cell, pin, reference in connections:
            if reference[0] in ("signal", "leaf"):
                joins[(cell, pin)] = nearest(reference, places[cell])
        for (name, pin), reference in rewires:
            if reference[0] in ("signal", "leaf"):
                joins[(name, pin)] = nearest(reference, layout.ports[pin] if name == "port" else layout.centre(name))

        # PROOF

        def node(reference, cell, pin):
            if reference[0] == "new":
                return ("new", reference[1])
            return (placed, source_net(joins[(cell, pin)]))

        input_nodes = collections.defaultdict(dict)
        for cell, pin, reference in connections:
            if pin in layout.masters[cells[cell][0]].inputs:
                input_nodes[cell][pin] = node(reference, cell, pin)
        new_driver = {}
        for cell, pin, reference in connections:
            master = layout.masters[cells[cell][0]]
            if pin in master.outputs:
                if master.kind == "tie":
                    new_driver[reference[1]] = ("constant", "1'b0" if master.base == "TIELO" else "1'b1")
                elif cells[cell][1] is None:
                    new_driver[reference[1]] = ("buffer", input_nodes[cell]["A"])
                else:
                    new_driver[reference[1]] = (patched, cells[cell][1], pin, input_nodes[cell])
        realized = [node(reference, point[0], point[1]) for point, reference in rewires]
        targets = [(patched, patched_points[point]) for point in changed]
        failing = prove(targets, realized, new_driver, work)
        if not failing:
            say("ABC proves the %d new cones equal to the patched netlist's (attempt %d)" % (len(changed), attempt + 1))
            break
        struck = set()
        for index in failing:
            struck |= cone_values(realized[index], new_driver, placed)
        struck &= set(sources)
        struck -= distrusted
        say("attempt %d: %d endpoints unproved, %d reused signals struck off" % (attempt + 1, len(failing), len(struck)))
        if not struck:
            sys.exit("cones: the new cones differ from the patched netlist with no reused signal to strike off")
        distrusted |= struck
    else:
        sys.exit("cones: no proof after 20 attempts")

    # SPARE GATES

    spares = collections.defaultdict(list)
    for name, (master_name, status, dont_touch, box) in layout.cells.items():
        if name.startswith("spare_") and not name.startswith("spare_tie") and dont_touch:
            spares[layout.masters[master_name].base].append(name)
    radius = arguments.spare_radius * layout.units
    taken = {}
    used = set()
    for cell, (master_name, instance) in cells.items():
        best = None
        for spare in spares.get(layout.masters[master_name].base, []):
            if spare in used:
                continue
            spare_place = layout.centre(spare)
            distance = abs(spare_place[0] - places[cell][0]) + abs(spare_place[1] - places[cell][1])
            if radius > 0 and distance <= radius and (best is None or distance < best[0]):
                best = (distance, spare)
        if best:
            taken[cell] = best[1]
            used.add(best[1])
    if not spares:
        say("no spare gates in the layout")
    else:
        say("%d spare gates in the layout, %d of them used" % (sum(len(names) for names in spares.values()), len(taken)))

    # DEAD CELLS

    # The changed endpoints leave their old nets, and every cell whose
    # outputs then drive nothing goes too, repair and hold buffers included.
    loads = {net: set(pins) for net, pins in placed.loads.items()}
    for (cell, pin), source in joins.items():
        loads.setdefault(source_net(source), set()).add((cell, pin))
    removed = []
    queue = []
    for (name, pin), reference in rewires:
        if name == "port":
            sys.exit("cones: a changed output port (%s) is not handled" % pin)
        net = placed.netlist.instances[name][1][pin]
        loads[net].discard((name, pin))
        queue.append(net)
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = placed.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[0]
        master = placed.master(name)
        if master.kind not in ("buffer", "gate", "tie") or layout.cells[name][2] or name in removed:
            continue
        if any(loads.get(other) for pin, other in placed.netlist.instances[name][1].items() if pin in master.outputs):
            continue
        removed.append(name)
        for pin, other in placed.inputs_of(name).items():
            loads.get(other, set()).discard((name, pin))
            queue.append(other)

    # FILLER TO CLEAR

    row = layout.row
    fillers = collections.defaultdict(list)
    for name, (master_name, status, dont_touch, box) in layout.cells.items():
        if layout.masters[master_name].type == "CORE_SPACER":
            fillers[box[1] // row].append((name, box))
    margin = arguments.clear_margin * layout.units
    cleared = set()
    for cell, (master_name, instance) in cells.items():
        if cell in taken:
            continue
        width = layout.masters[master_name].width
        x, y = places[cell]
        left, right = x - width / 2 - margin, x + width / 2 + margin
        for band in range(int(y // row) - 1, int(y // row) + 2):
            for name, box in fillers.get(band, []):
                if box[2] > left and box[0] < right:
                    cleared.add(name)

    # PLAN

    def source_text(source):
        if source[0] == "port":
            return "port %s" % layout.raw["port:" + source[1]]
        return "pin %s %s" % (layout.raw[source[0]], source[1])

    def cell_name(cell):
        return layout.raw[taken[cell]] if cell in taken else cell

    with open(arguments.plan, "w") as plan:
        for name in sorted(cleared):
            plan.write("clear %s\n" % layout.raw[name])
        for cell, (master_name, instance) in cells.items():
            if cell in taken:
                plan.write("spare %s\n" % layout.raw[taken[cell]])
            else:
                plan.write("cell %s %s %d %d\n" % (cell, master_name, places[cell][0], places[cell][1]))
        for net in sorted(set(reference[1] for _, _, reference in connections if reference[0] == "new")):
            plan.write("net %s\n" % net)
        for cell, pin, reference in connections:
            text = "new %s" % reference[1] if reference[0] == "new" else source_text(joins[(cell, pin)])
            plan.write("connect %s %s %s\n" % (cell_name(cell), pin, text))
        for (name, pin), reference in rewires:
            text = "new %s" % reference[1] if reference[0] == "new" else source_text(joins[(name, pin)])
            plan.write("rewire %s %s %s\n" % (layout.raw[name], pin, text))
        for name in removed:
            plan.write("remove %s\n" % layout.raw[name])

    placed_cells = sum(1 for master_name, _, _, _ in layout.cells.values()
                       if layout.masters[master_name].kind != "physical")
    added = len(cells) - len(taken)
    say("cone cells: %d new (%d of them ties), %d spares taken, %d joins to the layout's signals, %d cells removed"
        % (added, counter["tie"], len(taken), len(joins), len(removed)))
    say("%d fillers cleared for the new cells" % len(cleared))
    say("added and removed: %d of %d placed cells (%.2f%%)"
        % (added + len(removed), placed_cells, 100.0 * (added + len(removed)) / placed_cells))
    for name in removed:
        report.write("  removed %s %s\n" % (name, placed.netlist.instances[name][0]))
    for cell, (master_name, instance) in cells.items():
        report.write("  %s %s %s\n" % ("spare" if cell in taken else "added", cell_name(cell), master_name))


main()
