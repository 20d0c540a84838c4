#!/usr/bin/env python3
"""Cuts instance pins from their nets in a routed DEF, and the wiring that led only to them.

A net's routing is read as elements (a segment, a via or a patch at a point). Elements that touch none of the net's
remaining pins and join at most one other element are taken away, round after round, so that only the stub that
served a cut pin goes. The rest of the net's wiring stays as it was, on every layer. A cut pin whose wiring is also
on the way to another pin, or a net that falls apart, stops the stage.
"""

import argparse
import re
import sys


class PruneError(Exception):
    pass


ORIENTATIONS = {"N", "S", "FN", "FS"}


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        rects.append((layer, *[float(value) for value in words[1:5]]))
                pins[pin.group(1)] = rects
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise PruneError(f"no {name} section")
    return start, end


def placements(text):
    start, end = section(text, "COMPONENTS")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start.end():end.start()]):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places


def pin_rects(masters, places, instance, pin, dbu):
    master, x, y, orientation = places[instance]
    if master not in masters or pin not in masters[master][2]:
        raise PruneError(f"no LEF shape for {instance}/{pin} ({master})")
    if orientation not in ORIENTATIONS:
        raise PruneError(f"{instance} has orientation {orientation}")
    width, height, pins = masters[master]
    rects = []
    for layer, x0, y0, x1, y1 in pins[pin]:
        if orientation in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orientation in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        rects.append((layer, x + round(x0 * dbu), y + round(y0 * dbu), x + round(x1 * dbu), y + round(y1 * dbu)))
    return rects


def parse_routing(text):
    """Elements of a net's routing: ('wire', layer, p, q, text), ('via', layer, p, name) or ('patch', layer, p, rect)."""
    elements = []
    for statement in re.split(r"\+ ROUTED|\n\s*NEW", text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    elements.append(("wire", layer, point, (x, y), token))
                point = (x, y)
            elif token == "RECT":
                elements.append(("patch", layer, point, tokens[index + 1]))
                index += 1
            elif token in (";", "+"):
                break
            else:
                elements.append(("via", layer, point, token))
            index += 1
    return elements


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise PruneError(f"can't tell the layers of via {name}")
    return (f"M{match.group(1)}", f"M{match.group(2)}")


def touches(element, layer, point):
    kind = element[0]
    if kind == "via":
        return point == element[2] and layer in via_layers(element[3])
    if element[1] != layer:
        return False
    if kind == "wire":
        (x0, y0), (x1, y1) = element[2], element[3]
        return min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1)
    return point == element[2]


def ends(element):
    """Points at which other elements may join this one, with their layers."""
    kind = element[0]
    if kind == "point":
        return [(element[1], element[2])]
    if kind == "via":
        return [(layer, element[2]) for layer in via_layers(element[3])]
    if kind == "wire":
        return [(element[1], element[2]), (element[1], element[3])]
    return [(element[1], element[2])]


def joined(first, second):
    return any(touches(second, layer, point) for layer, point in ends(first)) or \
        any(touches(first, layer, point) for layer, point in ends(second))


def on_pin(element, rects):
    for layer, point in ends(element):
        for pin_layer, x0, y0, x1, y1 in rects:
            if layer == pin_layer and x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return True
    return False


def format_element(element, first):
    head = "      + ROUTED " if first else "      NEW "
    kind, layer, point = element[0], element[1], element[2]
    if kind == "wire":
        return f"{head}{layer} ( {point[0]} {point[1]} ) {element[4]}"
    if kind == "via":
        return f"{head}{layer} ( {point[0]} {point[1]} ) {element[3]}"
    return f"{head}{layer} ( {point[0]} {point[1]} ) RECT {element[3]}"


def prune_net(entry, cut_pins, masters, places, dbu):
    head, _, rest = entry.partition("+ USE")
    routing_at = rest.find("+ ROUTED")
    if routing_at < 0:
        raise PruneError("the net has no routing")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    for pin in cut_pins:
        if pin not in connections:
            raise PruneError(f"{pin[0]}/{pin[1]} is not on the net")
    kept = [pin for pin in connections if pin not in cut_pins]
    kept_rects = []
    for instance, pin in kept:
        if instance == "PIN":
            raise PruneError("nets with ports are not handled")
        kept_rects.extend(pin_rects(masters, places, instance, pin, dbu))
    cut_rects = [rect for pin in cut_pins for rect in pin_rects(masters, places, pin[0], pin[1], dbu)]

    elements = parse_routing("+ ROUTED" + rest[routing_at + len("+ ROUTED"):])

    # Nodes are (layer, point). A wire is cut into edges at every node that lies on it, a via joins its two layers,
    # and a patch hangs on its node.
    nodes = set()
    for element in elements:
        nodes.update(ends(element))
    edges = []
    for index, element in enumerate(elements):
        if element[0] == "via":
            edges.append((index, *ends(element)))
        elif element[0] == "wire":
            inside = sorted((point for layer, point in nodes if layer == element[1] and touches(element, layer, point)),
                            key=lambda point: (point[0] - element[2][0]) ** 2 + (point[1] - element[2][1]) ** 2)
            for first, second in zip(inside, inside[1:]):
                edges.append((index, (element[1], first), (element[1], second)))
    anchored = {node for node in nodes if on_pin(("point", node[0], node[1]), kept_rects)}

    live = set(range(len(edges)))
    gone = set()
    changed = True
    while changed:
        changed = False
        for node in nodes - gone - anchored:
            incident = [edge for edge in live if node in edges[edge][1:]]
            if len(incident) <= 1:
                gone.add(node)
                live -= set(incident)
                changed = True

    removed = set()
    for index, element in enumerate(elements):
        if element[0] == "patch":
            if ends(element)[0] in gone:
                removed.add(index)
        elif not any(edges[edge][0] == index for edge in live):
            removed.add(index)
    if any(on_pin(("point", *node), cut_rects) for node in nodes - gone):
        raise PruneError("wiring at a cut pin also serves other pins")

    # The rest must still be one piece
    left = nodes - gone
    if left:
        start_node = next(iter(sorted(left)))
        reached = {start_node}
        frontier = [start_node]
        while frontier:
            node = frontier.pop()
            for edge in live:
                if node in edges[edge][1:]:
                    for other in edges[edge][1:]:
                        if other not in reached:
                            reached.add(other)
                            frontier.append(other)
        if reached != left:
            raise PruneError("the remaining wiring is in more than one piece")
    left = [index for index in range(len(elements)) if index not in removed]

    name = head.split()[1]
    lines = [f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in kept) + " + USE"
             + rest[:routing_at].rstrip()]
    lines += [format_element(elements[i], n == 0) for n, i in enumerate(left)]
    return "\n".join(lines) + " ;\n", len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cut", action="append", default=[], help="NET/INSTANCE/PIN")
    parser.add_argument("start_def")
    parser.add_argument("out_def")
    arguments = parser.parse_args()

    with open(arguments.start_def) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    masters = read_lef_pins(arguments.lef)
    places = placements(text)

    cuts = {}
    for cut in arguments.cut:
        net, instance, pin = cut.rsplit("/", 2)
        cuts.setdefault(net, []).append((instance, pin))

    start, end = section(text, "NETS")
    body = text[start.end():end.start()]
    items = body.split(";\n")
    for net, pins in cuts.items():
        found = [n for n, item in enumerate(items) if re.match(rf"\s*- {re.escape(net)}\s", item)]
        if len(found) != 1:
            raise PruneError(f"net {net} found {len(found)} times")
        entry, count = prune_net(items[found[0]] + ";\n", pins, masters, places, dbu)
        items[found[0]] = entry[:-2]
        print(f"eco2_prune: {net}: cut {', '.join('/'.join(pin) for pin in pins)}, {count} routing elements taken away")
    with open(arguments.out_def, "w") as handle:
        handle.write(text[:start.end()] + ";\n".join(items) + text[end.start():])


if __name__ == "__main__":
    try:
        main()
    except (PruneError, OSError) as error:
        print(f"eco2_prune: FAIL, {error}")
        sys.exit(1)
