#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

# The ECO's netlist reader, simulator and ABC proof. cones.py runs its own
# main() when loaded, so its text is loaded without that last call.
CONES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "cones.py")
cones = {"__name__": "cones"}
exec(compile(re.sub(r"\nmain\(\)\s*$", "\n", open(CONES).read()), CONES, "exec"), cones)
Graph, Layout, Netlist, Stimulus = cones["Graph"], cones["Layout"], cones["Netlist"], cones["Stimulus"]
differing, prove, read_functions = cones["differing"], cones["prove"], cones["read_functions"]
revision_rewire, revision_values = cones["revision_rewire"], cones["revision_values"]


# STIMULUS

class BiasedStimulus(Stimulus):
    """Random vectors in four blocks: even, mostly 0, mostly 1, and a bias
    drawn for each leaf. Address decodes and enables are rare under even
    vectors, and the first blocks reach them."""

    def __init__(self, width, seed):
        super().__init__(width, seed)
        self.block = width // 4

    def biased(self, ones):
        value = 0
        for bit in range(self.block):
            if self.random.random() < ones:
                value |= 1 << bit
        return value

    def leaf(self, key):
        if key not in self.values:
            blocks = [self.random.getrandbits(self.block), self.biased(1 / 16), self.biased(15 / 16),
                      self.biased(self.random.choice((1 / 16, 1 / 2, 15 / 16)))]
            value = 0
            for index, block in enumerate(blocks):
                value |= block << (index * self.block)
            self.values[key] = value & self.mask
        return self.values[key]


# CONES

def cone(graph, net):
    """Nets of a net's fan-in cone up to registers, macros and ports, and its leaves."""
    nets, leaves = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        key = graph.leaf_key(current)
        if key is not None:
            leaves.add(key)
            continue
        name, _ = graph.driver[current]
        stack += list(graph.inputs_of(name).values())
    return nets, leaves


def leaf_net(graph, key):
    """The layout's net for a leaf of the synthesized netlist."""
    if key[0] == "register":
        name = graph.instance_of.get(key[1])
        if name is None:
            return None
        return graph.netlist.instances[name][1].get(key[2])
    if key[0] == "port":
        for net, (bit, direction) in graph.netlist.ports.items():
            if bit == key[1] and direction == "input":
                return net
    return None


def evaluate(graph, net, override, memo):
    """A net's value with some nets forced to other values."""
    if net in override:
        return override[net]
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in override or current in memo:
            stack.pop()
            continue
        if graph.leaf_key(current) is not None:
            memo[current] = graph.value(current)
            stack.pop()
            continue
        name, pin = graph.driver[current]
        inputs = graph.inputs_of(name)
        waiting = [other for other in inputs.values() if other not in override and other not in memo]
        if waiting:
            stack += waiting
            continue
        values = {input_pin: override.get(input_net, memo.get(input_net)) for input_pin, input_net in inputs.items()}
        memo[current] = graph.function(name, pin).evaluate(values, graph.stimulus.mask)
        stack.pop()
    return memo[net]


GATES = {
    "OR2x2": lambda x, y, mask: x | y,
    "AND2x2": lambda x, y, mask: x & y,
}

# Spare pins for the old signal and the added ones
PINS = {
    "OR2x2": ("A", "B"),
    "AND2x2": ("A", "B"),
    "AO21x1": ("B", "A1", "A2"),
}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Plan a metal-only change: spare gates that make a placed database compute a new synthesis.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the start database's RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--places", required=True, help="cells, places and masters of the start database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--radius", type=float, default=80.0, help="um around an endpoint searched for existing signals")
    parser.add_argument("--revision", required=True, help="PTU_ID revision of the start and the revised RTL, OLD:NEW in hex")
    arguments = parser.parse_args()
    revision = revision_values(arguments.revision)

    layout = Layout(arguments.places)
    functions = read_functions(arguments.liberty)
    stimulus = BiasedStimulus(arguments.vectors, 3)
    frozen = Graph(Netlist(arguments.frozen), layout.masters, functions, stimulus, "frozen")
    patched = Graph(Netlist(arguments.patched), layout.masters, functions, stimulus, "patched")
    placed = Graph(Netlist(arguments.layout), layout.masters, functions, stimulus, "layout")
    report = open(arguments.report, "w")
    units = layout.units

    def say(text):
        print("meco plan: " + text)
        report.write(text + "\n")

    def fail(text):
        say("FAIL: " + text)
        sys.exit(1)

    # CHANGED ENDPOINTS

    frozen_points = frozen.endpoints()
    patched_points = patched.endpoints()
    if set(frozen_points) != set(patched_points):
        fail("the two syntheses differ in registers, macros or ports")
    work = os.path.join(os.path.dirname(os.path.abspath(arguments.plan)), "proof")
    os.makedirs(work, exist_ok=True)
    simulated = sorted(point for point in patched_points
                       if frozen.value(frozen_points[point]) != patched.value(patched_points[point]))
    rest = sorted(set(patched_points) - set(simulated))
    changed = sorted(simulated + differing((frozen, frozen_points), (patched, patched_points), rest, work))
    say("%d endpoints, %d with changed logic" % (len(patched_points), len(changed)))

    # REVISION FIELD

    # A revision bit moves its flop's D net to the other tie of its pair. No
    # spare takes part, and the read path behind the flops stays as it is.
    moves, revision_points, read_all, read_points = revision_rewire(
        frozen, patched, placed, layout, functions, stimulus, revision, changed, work, say)
    changed = [point for point in changed if point not in revision_points]
    if not changed and not moves:
        fail("no endpoint changed")
    placed_points = placed.endpoints()
    for point in changed:
        if point not in placed_points:
            fail("changed endpoint %s/%s is not in the layout" % point)
        if placed.value(placed_points[point]) != frozen.value(frozen_points[point]):
            fail("the layout differs from the start synthesis at %s/%s" % point)
        say("  changed %s/%s" % point)

    # Every endpoint whose value a candidate could move, with its target
    fanout = {}
    for point, net in placed_points.items():
        for member in cone(placed, net)[0]:
            fanout.setdefault(member, []).append(point)

    # Scan pins and other points that synthesis lacks keep the layout's value
    def target(point):
        if point in patched_points:
            return patched.value(patched_points[point])
        return placed.value(placed_points[point])

    # GROUPS BY NEW LEAVES

    groups = {}
    for point in changed:
        new_leaves = cone(patched, patched_points[point])[1] - cone(placed, placed_points[point])[1]
        groups.setdefault(tuple(sorted(new_leaves)), []).append(point)

    # Spares come from the rule-lane bank alone, as in release 1.3. The
    # grid clusters (spare_grid*) are left to later revisions, and the
    # nearest one of each taken master is only reported.
    patches = []
    free = {name for name, (cell, status, touch, box) in layout.cells.items()
            if name.startswith("spare_port") and not name.startswith("spare_tie")}
    grid = [name for name in layout.cells if name.startswith("spare_grid")]
    for name in free:
        cell, pins = placed.netlist.instances[name]
        master = layout.masters[cell]
        if any(placed.loads.get(pins.get(pin)) for pin in master.outputs if pins.get(pin)):
            fail("spare %s already drives a load" % name)
    mask = stimulus.mask

    def location(net):
        source = placed.driver.get(net)
        if source and source[0] != "port" and source[0] in layout.cells:
            return layout.centre(source[0])
        for name, _ in placed.loads.get(net, []):
            if name in layout.cells:
                return layout.centre(name)
        return None

    def take_spare(cell, band, points):
        """The free spare of a master nearest the mean of some places."""
        xs = [point[0] for point in points if point]
        ys = [point[1] for point in points if point]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        best = None
        for name in sorted(free):
            master = layout.cells[name][0]
            if not master.startswith(cell + "_ASAP7"):
                continue
            if band is not None and not name.startswith("spare_port%d_" % band):
                continue
            x, y = layout.centre(name)
            distance = abs(x - centre[0]) + abs(y - centre[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail("no free %s spare in band %s" % (cell, band))
        free.discard(best[1])
        nearest = min(((abs(layout.centre(name)[0] - centre[0]) + abs(layout.centre(name)[1] - centre[1]), name)
                       for name in grid if layout.cells[name][0].startswith(cell + "_ASAP7")), default=None)
        if nearest:
            say("  nearest grid %s, not taken: %s, %.1f um" % (cell, nearest[1], nearest[0] / units))
        return best[1], best[0] / units

    def band_of(point):
        match = re.match(r"u_rule_lane(\d)\.", point[0])
        return int(match.group(1)) if match else None

    for new_leaves, points in sorted(groups.items()):
        say("group of %d endpoints, new leaves %s" % (len(points), ", ".join("/".join(key[1:]) for key in new_leaves) or "none"))
        if len(new_leaves) > 1:
            fail("more than one new leaf in a cone is not handled")
        found = None

        if new_leaves:
            # A gate of the new leaf and a net of the old cones, in place of that net
            y_net = leaf_net(placed, new_leaves[0])
            if y_net is None:
                fail("leaf %s has no net in the layout" % (new_leaves[0],))
            y_value = placed.value(y_net)
            candidates = set()
            for point in points:
                candidates |= cone(placed, placed_points[point])[0]
            for x_net in sorted(candidates, key=lambda net: len(fanout.get(net, []))):
                if placed.leaf_key(x_net) is not None or not set(points) <= set(fanout.get(x_net, [])):
                    continue
                x_value = placed.value(x_net)
                for cell, gate in GATES.items():
                    override = {x_net: gate(x_value, y_value, mask)}
                    memo = {}
                    if all(evaluate(placed, placed_points[point], override, memo) == target(point)
                           for point in fanout[x_net]):
                        pins = dict(zip(PINS[cell], [x_net, y_net]))
                        found = ([(cell, pins)], x_net, fanout[x_net])
                        break
                if found:
                    break
        else:
            # An existing signal, or an AND of up to four, joined at the
            # endpoint itself
            if len(points) != 1:
                fail("a group without new leaves must hold one endpoint")
            point = points[0]
            x_net = placed_points[point]
            x_value = placed.value(x_net)
            want = target(point)
            need = want & ~x_value & mask
            bad = ~want & ~x_value & mask
            if want & ~(x_value | need) & mask or x_value & ~want:
                fail("%s/%s needs more than an OR with the old signal" % point)
            place = layout.centre(placed.instance_of[point[0]])
            radius = arguments.radius * units
            covering = []
            for net, (name, pin) in placed.driver.items():
                if name == "port" or name not in layout.cells:
                    continue
                if layout.masters[layout.cells[name][0]].kind not in ("gate", "buffer", "register"):
                    continue
                x, y = layout.centre(name)
                if abs(x - place[0]) + abs(y - place[1]) > radius:
                    continue
                value = placed.value(net)
                if need & ~value == 0:
                    covering.append((net, value))
            say("  %d signals within %.0f um of %s cover the missing term" % (len(covering), arguments.radius, point[0]))

            # Greedy choices, each first pick tried in turn, then proved
            def choose(first):
                chosen = [first]
                remaining = bad & covering_value[first]
                while remaining and len(chosen) < 4:
                    net, value = max(covering, key=lambda item: bin(remaining & ~item[1]).count("1"))
                    if remaining & ~value == 0:
                        return None
                    chosen.append(net)
                    remaining &= value
                return None if remaining else sorted(chosen)

            covering_value = dict(covering)
            tried = set()
            ranked = sorted(covering, key=lambda item: bin(bad & item[1]).count("1"))
            for first, _ in ranked[:300]:
                chosen = choose(first)
                if not chosen or tuple(chosen) in tried:
                    continue
                tried.add(tuple(chosen))
                if len(chosen) == 1:
                    gates = [("OR2x2", {"A": x_net, "B": chosen[0]})]
                elif len(chosen) == 2:
                    # One AO21x1 with the old, late signal on B. An AND2x2
                    # ahead of an OR2x2 came out 9 ps slower (trial meco-3).
                    gates = [("AO21x1", {"B": x_net, "A1": chosen[0], "A2": chosen[1]})]
                else:
                    cell = "AND%dx1" % len(chosen)
                    gates = [(cell, dict(zip("ABCD", chosen))), ("OR2x2", {"A": x_net, "B": "@0"})]
                new_driver = {}
                for index, (cell, pins) in enumerate(gates):
                    spare = next(name for name in sorted(free) if layout.cells[name][0].startswith(cell + "_ASAP7"))
                    inputs = {pin: ("new", "candidate%s" % net[1:]) if net.startswith("@") else (placed, net)
                              for pin, net in pins.items()}
                    new_driver["candidate%d" % index] = (placed, spare, "Y", inputs)
                last = ("new", "candidate%d" % (len(gates) - 1))
                if not prove([(patched, patched_points[point])], [last], new_driver, work):
                    found = (gates, x_net, [point])
                    break
                say("  %s fails the proof" % " + ".join("%s(%s)" % (cell, ", ".join(pins.values())) for cell, pins in gates))
            say("  %d choices tried" % len(tried))
        if not found:
            fail("no patch found for the group of %s/%s" % points[0])

        gates, x_net, moved = found
        on_read = sorted(set(fanout.get(x_net, [])) & read_all)
        if on_read:
            fail("the patch of %s/%s would put a spare on the register read path at %s/%s" % (points[0] + on_read[0]))
        band = band_of(points[0])
        number = len(patches) + 1
        loads = [(name, pin) for name, pin in placed.loads.get(x_net, [])]
        # The endpoint patch moves only the endpoint's own pin
        if not new_leaves:
            loads = [(placed.instance_of[point[0]], point[1]) for point in moved]

        # The last gate drives the loads, so it goes nearest the mean of its
        # inputs' drivers and its loads. A gate ahead of it goes nearest its
        # own inputs.
        taken = []
        for index, (cell, pins) in enumerate(gates):
            nets = [net for net in pins.values() if not net.startswith("@")]
            places = [location(net) for net in nets]
            if index == len(gates) - 1:
                places += [layout.centre(name) for name, pin in loads if name in layout.cells]
            spare, distance = take_spare(cell, band, places)
            output = "meco_net_%d" % number if index == len(gates) - 1 else "meco_net_%d_%d" % (number, index)
            taken.append((spare, cell, {pin: ("meco_net_%d_%s" % (number, net[1:]) if net.startswith("@") else net)
                                        for pin, net in pins.items()}, output))
            say("  %s (%s) = %s(%s) -> %s, %.1f um from the mean of its pins"
                % (spare, cell, cell, ", ".join("%s=%s" % item for item in taken[-1][2].items()), output, distance))
        patches.append((taken, x_net, loads))
        say("  takes %d loads of %s, reaches %d endpoints" % (len(loads), x_net, len(moved)))

    # PROOF

    # The layout with every patch is compared with the revised synthesis at
    # every endpoint that a patch reaches.
    instances = dict(placed.netlist.instances)
    touched = set()
    for taken, x_net, loads in patches:
        spares = {spare for spare, cell, pins, output in taken}
        for spare, cell, pins, output in taken:
            master = layout.masters[instances[spare][0]]
            spare_pins = dict(instances[spare][1])
            spare_pins.update(pins)
            spare_pins[master.outputs[0]] = output
            instances[spare] = (instances[spare][0], spare_pins)
        for name, pin in loads:
            if name in spares:
                continue
            cell_name, load_pins = instances[name]
            load_pins = dict(load_pins)
            load_pins[pin] = taken[-1][3]
            instances[name] = (cell_name, load_pins)
        touched |= set(fanout.get(x_net, []))
    for bit, flop, pin, tie, tie_pin, before, net, created in moves:
        for name, name_pin in ((flop, pin), (tie, tie_pin)):
            cell_name, pins = instances[name]
            pins = dict(pins)
            pins[name_pin] = net
            instances[name] = (cell_name, pins)
    touched |= set(revision_points) | set(read_points)
    placed.netlist.instances = instances
    realized = Graph(placed.netlist, layout.masters, functions, stimulus, "realized")
    realized_points = realized.endpoints()
    wrong = [point for point in sorted(touched) if realized.value(realized_points[point]) != target(point)]
    if wrong:
        fail("%d endpoints differ in simulation after the patch, first %s/%s" % ((len(wrong),) + wrong[0]))
    proved = [point for point in sorted(touched) if point in patched_points]
    unproved = differing((patched, patched_points), (realized, realized_points), proved, work)
    if unproved:
        fail("ABC finds %d endpoints unequal after the patch, first %s/%s" % ((len(unproved),) + unproved[0]))
    say("proved: %d endpoints reached by the patch equal the revised synthesis (ABC cec)" % len(proved))

    with open(arguments.plan, "w") as plan:
        plan.write("revision %02X\n" % revision[1])
        for bit, flop, pin, tie, tie_pin, before, net, created in moves:
            plan.write("move %s %s %s %s\n" % (layout.raw[flop], pin, layout.raw[tie], tie_pin))
        count = 0
        for taken, x_net, loads in patches:
            for spare, cell, pins, output in taken:
                master = layout.masters[layout.cells[spare][0]]
                plan.write("spare %s %s %s %s\n" % (layout.raw[spare], master.outputs[0], output,
                           " ".join("%s=%s" % item for item in sorted(pins.items()))))
                count += 1
            for name, pin in loads:
                plan.write("load %s %s %s\n" % (layout.raw.get(name, name), pin, taken[-1][3]))
            for point in sorted(fanout.get(x_net, [])):
                if point in changed:
                    name = placed.instance_of[point[0]]
                    plan.write("endpoint %s %s %s\n" % (layout.raw[taken[-1][0]], layout.raw.get(name, name), point[1]))
    say("%d spares taken, revision D nets moved: %d" % (count, len(moves)))


if __name__ == "__main__":
    main()
