#!/usr/bin/env python3
import argparse
import re
import sys

# DEF NETS

# The flow writes one shape a routing line: a segment, a via at a point, or
# a patch (RECT) at a point, each after "+ ROUTED" or "NEW".
SHAPE = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+(-?\d+))?\s*\)\s*(.*?)\s*;?\s*$")
POINT = re.compile(r"^\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)$")
RECT = re.compile(r"^RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$")
VIA_LAYERS = {}


def read_def(path):
    """The DEF's lines, with the NETS section cut into blocks by net."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets, order = {}, []
    block = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and block is None:
            block = [line]
            name = line.split()[1]
        else:
            block.append(line)
        if block is not None and line.rstrip().endswith(";"):
            nets[name] = block
            order.append(name)
            block = None
    if block is not None:
        sys.exit("wires: unterminated net in %s" % path)
    return lines[:start], nets, order, lines[end + 1:]


def via_layers(header, lef_paths):
    """Bottom and top metal of every via that the DEF or the LEFs define."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, found = words[1], []
            elif name and words[:1] == ["LAYER"] and re.match(r"^M\d$", words[1].rstrip(";")):
                found.append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                if len(found) >= 2:
                    layers[name] = (found[0], found[-1])
                name = None
    text = "\n".join(header)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[text.find("VIAS "):text.find("END VIAS")], re.M | re.S):
        metals = re.findall(r"\b(M\d)\b", match.group(2))
        if metals:
            layers[match.group(1)] = (metals[0], metals[-1])
    return layers


def split_block(block):
    """A net's lines before its routing, and its routing lines."""
    for index, line in enumerate(block):
        if "+ ROUTED" in line:
            head = block[:index]
            first = line[:line.index("+ ROUTED")].rstrip()
            if first.strip():
                head = head + [first]
            shapes = [line[line.index("+ ROUTED"):]] + block[index + 1:]
            return head, shapes
    return block, []


def parse_shape(line, widths):
    """Layer, kind and geometry of one routing line."""
    match = SHAPE.match(line)
    if not match:
        sys.exit("wires: cannot read routing line: %s" % line.strip())
    layer, taper, x, y, extension, rest = match.groups()
    x, y = int(x), int(y)
    rest = rest.strip().rstrip(";").strip()
    width = widths[layer]
    if rest.startswith("("):
        point = POINT.match(rest)
        if not point:
            sys.exit("wires: cannot read segment: %s" % line.strip())
        x2 = x if point.group(1) == "*" else int(point.group(1))
        y2 = y if point.group(2) == "*" else int(point.group(2))
        first = width // 2 if extension is None else int(extension)
        second = width // 2 if point.group(3) is None else int(point.group(3))
        return ("segment", layer, (x, y), (x2, y2), first, second)
    if rest.startswith("RECT"):
        rect = RECT.match(rest)
        if not rect:
            sys.exit("wires: cannot read patch: %s" % line.strip())
        dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
        return ("rect", layer, (x, y), (x + dx1, y + dy1, x + dx2, y + dy2))
    if re.match(r"^\S+$", rest):
        if rest not in VIA_LAYERS:
            sys.exit("wires: unknown via %s" % rest)
        return ("via", layer, (x, y), rest)
    sys.exit("wires: cannot read routing line: %s" % line.strip())


# CUT

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_segment(point, shape):
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def ends(shape):
    """Each place where a shape must meet another shape or a pin."""
    if shape[0] == "segment":
        return [(shape[1], shape[2]), (shape[1], shape[3])]
    if shape[0] == "via":
        bottom, top = VIA_LAYERS[shape[3]]
        return [(bottom, shape[2]), (top, shape[2])]
    return [(shape[1], shape[2])]


def touches(shape, layer, point):
    if shape[0] == "segment":
        return shape[1] == layer and on_segment(point, shape)
    if shape[0] == "via":
        return point == shape[2] and layer in VIA_LAYERS[shape[3]]
    return False


def cut_branches(shapes, freed, kept):
    """Shapes of a net left once the branches to the freed pins are gone.
    freed and kept hold (layer, box) pin shapes."""
    alive = [True] * len(shapes)
    for index, shape in enumerate(shapes):
        for layer, point in ends(shape):
            if any(layer == pin_layer and inside(point, box) for pin_layer, box in freed):
                alive[index] = False
    changed = True
    while changed:
        changed = False
        for index, shape in enumerate(shapes):
            if not alive[index]:
                continue
            for layer, point in ends(shape):
                if any(layer == pin_layer and inside(point, box) for pin_layer, box in kept):
                    continue
                met = any(alive[other] and touches(shapes[other], layer, point)
                          for other in range(len(shapes)) if other != index)
                if not met:
                    alive[index] = False
                    changed = True
                    break
    return alive


def connected(shapes, alive, kept):
    """Whether the living shapes join every kept pin into one piece."""
    live = [index for index in range(len(shapes)) if alive[index]]
    if not kept:
        return True
    parent = {index: index for index in live}
    parent.update({("pin", index): ("pin", index) for index in range(len(kept))})

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for index in live:
        for layer, point in ends(shapes[index]):
            for other in live:
                if other != index and touches(shapes[other], layer, point):
                    parent[find(index)] = find(other)
            for pin, (pin_layer, box) in enumerate(kept):
                if layer == pin_layer and inside(point, box):
                    parent[find(index)] = find(("pin", pin))
    roots = {find(("pin", pin)) for pin in range(len(kept))}
    return len(roots) == 1


def write_block(head, shapes_text):
    if not shapes_text:
        lines = list(head)
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + " ;"
        return lines
    body = []
    for index, line in enumerate(shapes_text):
        text = line.strip().rstrip(";").rstrip()
        text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
        body.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", text))
    body[-1] += " ;"
    head = [line.rstrip().rstrip(";").rstrip() for line in head]
    return head + body


def main():
    parser = argparse.ArgumentParser(description="Wire surgery on DEF for a metal-only change.")
    parser.add_argument("mode", choices=("cut", "patches", "splice"))
    parser.add_argument("--def", dest="def_file", required=True, help="the edited layout")
    parser.add_argument("--nets", required=True, help="nets to route and pins to cut, from apply.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and cell LEFs, for via layers and widths")
    parser.add_argument("--routed", help="DEF of the route session (splice)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--route-out", help="the nets file with the tie nets that must be routed again (cut)")
    arguments = parser.parse_args()

    widths = {}
    layer = None
    for line in open(arguments.lef[0]):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = int(round(float(words[1]) * 1000))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None

    head, nets, order, tail = read_def(arguments.def_file)
    VIA_LAYERS.update(via_layers(head, arguments.lef))
    # Names as the DEF writes them, with escaped brackets
    written = {name.replace("\\", ""): name for name in order}
    route, freed, kept = set(), {}, {}
    for line in open(arguments.nets):
        words = line.split()
        if words[0] == "route":
            route.add(written.get(words[1].replace("\\", ""), words[1]))
        elif words[0] in ("cut", "pin"):
            box = tuple(int(value) for value in words[3:7])
            (freed if words[0] == "cut" else kept).setdefault(words[1], []).append((words[2], box))
    for name in route:
        if name not in nets:
            sys.exit("wires: net %s to route is not in the DEF" % name)

    if arguments.mode == "cut":
        if not arguments.route_out:
            sys.exit("wires: cut needs --route-out")
        rerouted = []
        for name in sorted(freed):
            if name not in nets:
                sys.exit("wires: tie net %s is not in the DEF" % name)
            block_head, text = split_block(nets[name])
            shapes = [parse_shape(line, widths) for line in text]
            alive = cut_branches(shapes, freed[name], kept.get(name, []))
            if not connected(shapes, alive, kept.get(name, [])):
                # The whole route passed through a taken pin, so the rest
                # would be left in pieces. The tie net loses every wire and
                # is routed with the changed nets.
                nets[name] = write_block(block_head, [])
                rerouted.append(name)
                print("wires: %s falls apart once its branches to the taken pins are cut, and is routed again (%d pins)"
                      % (name, len(kept.get(name, []))))
                continue
            nets[name] = write_block(block_head, [line for line, live in zip(text, alive) if live])
            print("wires: %s keeps %d of its %d shapes, %d pins" % (name, sum(alive), len(shapes), len(kept.get(name, []))))
        body = [line for name in order for line in nets[name]]
        out = head + ["NETS %d ;" % len(order)] + body + ["END NETS"] + tail
        open(arguments.out, "w").write("\n".join(out))
        with open(arguments.route_out, "w") as listing:
            for line in open(arguments.nets):
                listing.write(line)
            for name in rerouted:
                listing.write("route %s\n" % name.replace("\\", ""))
        return

    if arguments.mode == "patches":
        # The route session takes each held net's wire into special wiring
        # shape by shape, and the wire's shape iterator leaves the patches
        # out, so they are listed here.
        count = 0
        with open(arguments.out, "w") as patches:
            for name in order:
                if name in route:
                    continue
                for line in split_block(nets[name])[1]:
                    if "RECT" not in line:
                        continue
                    shape = parse_shape(line, widths)
                    patches.write("%s %s %d %d %d %d\n" % ((name, shape[1]) + shape[3]))
                    count += 1
        print("wires: %d patches of held nets listed" % count)
        return

    # SPLICE
    routed_head, routed_nets, routed_order, routed_tail = read_def(arguments.routed)
    for name in sorted(route):
        if name not in routed_nets:
            sys.exit("wires: net %s is not in the routed DEF" % name)
        block_head, text = split_block(routed_nets[name])
        if not text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(block_head))) > 1:
            sys.exit("wires: net %s has no wire in the routed DEF" % name)
        nets[name] = routed_nets[name]
    body = [line for name in order for line in nets[name]]
    out = head + ["NETS %d ;" % len(order)] + body + ["END NETS"] + tail
    open(arguments.out, "w").write("\n".join(out))
    print("wires: %d routed nets spliced into %s" % (len(route), arguments.out))


if __name__ == "__main__":
    main()
