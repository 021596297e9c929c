#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
INDENT = "\n      "


class EcoError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# TECHNOLOGY
class Technology:
    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layers = {}
        self.order = []
        self.vias = {}
        for path in paths:
            self.read(path)
        if not self.layers:
            raise EcoError(f"no layer in {' '.join(paths)}")

    def value(self, word):
        return round(float(word) * self.dbu)

    def read(self, path):
        block = None
        end = None
        layer = None
        via = None
        in_table = False
        with open(path) as handle:
            for raw in handle:
                words = raw.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "LAYER":
                        block, end = "layer", words[1]
                        layer = {"type": None, "width": None}
                        self.layers[end] = layer
                        self.order.append(end)
                    elif words[0] == "VIA" and len(words) > 1:
                        block, end = "via", words[1]
                        via = {"shapes": [], "layer": None, "generated": False}
                        self.vias[end] = via
                    elif words[0] in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "ARRAY") and len(words) > 1:
                        block, end = "skip", words[1]
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE",
                                      "CORRECTIONTABLE", "IRDROP", "DIELECTRIC"):
                        if words[0] != "DIELECTRIC":
                            block, end = "skip", words[0]
                    elif words[0] == "BEGINEXT":
                        block, end = "skip", "ENDEXT"
                    continue
                if (words[0] == "END" and words[1:2] == [end]) or (end == "ENDEXT" and words[0] == "ENDEXT"):
                    block = None
                    continue
                if block == "layer":
                    if in_table:
                        in_table = ";" not in words
                    elif words[0] == "SPACINGTABLE":
                        in_table = ";" not in words
                    elif words[0] == "TYPE":
                        layer["type"] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 3:
                        layer["width"] = self.value(words[1])
                elif block == "via":
                    if words[0] == "LAYER":
                        via["layer"] = words[1]
                    elif words[0] == "RECT":
                        numbers = [word for word in words[1:] if word != ";"]
                        if numbers[0] == "MASK":
                            numbers = numbers[2:]
                        x0, y0, x1, y1 = (self.value(word) for word in numbers[:4])
                        via["shapes"].append((via["layer"], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    elif words[0] in ("VIARULE", "POLYGON"):
                        via["generated"] = True

    def routing(self, name):
        layer = self.layers.get(name)
        return layer is not None and layer["type"] in ("ROUTING", "MASTERSLICE")

    def width(self, name):
        layer = self.layers.get(name)
        if layer is None or layer["width"] is None:
            raise EcoError(f"layer {name} has no width in the technology LEF")
        return layer["width"]

    def index(self, name):
        try:
            return self.order.index(name)
        except ValueError:
            raise EcoError(f"layer {name} is not in the technology LEF") from None


# DESIGN
class Section:
    def __init__(self, text, name):
        head = re.search(rf"^[ \t]*{name} (\d+) ;[^\n]*\n", text, re.M)
        if head is None:
            self.found = False
            return
        tail = re.compile(rf"^[ \t]*END {name}[ \t]*\n?", re.M).search(text, head.end())
        if tail is None:
            raise EcoError(f"{name} has no END")
        self.found = True
        self.start, self.body_start = head.span()
        self.body_end, self.end = tail.span()
        self.count = int(head.group(1))
        self.head = text[self.start:self.body_start]
        self.tail = text[self.body_end:self.end]

    def statements(self, text):
        body = text[self.body_start:self.body_end]
        starts = [match.start() for match in re.finditer(r"^[ \t]*- ", body, re.M)]
        prefix = body[:starts[0]] if starts else body
        items = []
        for number, start in enumerate(starts):
            stop = starts[number + 1] if number + 1 < len(starts) else len(body)
            chunk = body[start:stop]
            items.append((chunk.split(None, 2)[1], chunk))
        return prefix, items


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        if units is None:
            raise EcoError(f"{path} has no UNITS")
        self.dbu = int(units.group(1))
        self.sections = {name: Section(self.text, name)
                         for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")}
        nets = self.sections["NETS"]
        if not nets.found:
            raise EcoError(f"{path} has no NETS section")
        self.net_prefix, items = nets.statements(self.text)
        self.net_order = [name for name, _ in items]
        self.net_text = dict(items)
        if len(self.net_text) != len(items):
            raise EcoError(f"{path} names a net twice")
        if len(items) != nets.count:
            raise EcoError(f"{path} announces {nets.count} nets and holds {len(items)}")
        self.rules = self.read_rules()
        self.via_text = {}
        if self.sections["VIAS"].found:
            self.via_text = dict(self.sections["VIAS"].statements(self.text)[1])

    def read_rules(self):
        rules = {}
        section = self.sections["NONDEFAULTRULES"]
        if not section.found:
            return rules
        for name, chunk in section.statements(self.text)[1]:
            words = chunk.split()
            layers = {}
            for number, word in enumerate(words):
                if word == "LAYER" and words[number - 1] == "+":
                    entry = {}
                    position = number + 2
                    while position + 1 < len(words) and words[position] not in ("+", ";"):
                        entry[words[position]] = int(words[position + 1])
                        position += 2
                    layers[words[number + 1]] = entry
            rules[name] = layers
        return rules

    def components(self):
        section = self.sections["COMPONENTS"]
        if not section.found:
            return {}
        placed = {}
        for name, chunk in section.statements(self.text)[1]:
            placed[name] = " ".join(chunk.split()[2:])
        return placed

    def special_names(self):
        section = self.sections["SPECIALNETS"]
        return [name for name, _ in section.statements(self.text)[1]] if section.found else []


# VIAS
def generated_via(words, tech):
    values = {}
    position = 0
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            position += 2
            items = []
            while position < len(words) and words[position] not in ("+", ";"):
                items.append(words[position])
                position += 1
            values.setdefault(key, []).append(items)
        else:
            position += 1
    shapes = []
    if "RECT" in values or "POLYGON" in values:
        if "POLYGON" in values:
            raise EcoError("a DEF via with POLYGON shapes is not handled")
        for items in values["RECT"]:
            numbers = [int(word) for word in items[1:] if word not in ("(", ")")]
            x0, y0, x1, y1 = numbers[:4]
            shapes.append((items[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return shapes
    if "PATTERN" in values:
        raise EcoError("a DEF via with a cut PATTERN is not handled")
    bottom, cut, top = values["LAYERS"][0]
    cut_x, cut_y = (int(word) for word in values["CUTSIZE"][0])
    space_x, space_y = (int(word) for word in values["CUTSPACING"][0])
    bottom_x, bottom_y, top_x, top_y = (int(word) for word in values["ENCLOSURE"][0])
    rows, columns = (int(word) for word in values.get("ROWCOL", [["1", "1"]])[0])
    origin_x, origin_y = (int(word) for word in values.get("ORIGIN", [["0", "0"]])[0])
    offsets = [int(word) for word in values.get("OFFSET", [["0", "0", "0", "0"]])[0]]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                        (top, top_x, top_y, offsets[2], offsets[3])):
        if width % 2 or height % 2:
            raise EcoError("a DEF via with an odd cut array size is not handled")
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                       x + width // 2 + enclose_x, y + height // 2 + enclose_y))
    shapes.append((cut, origin_x - width // 2, origin_y - height // 2, origin_x + width // 2, origin_y + height // 2))
    return shapes


class Vias:
    def __init__(self, tech, designs):
        self.tech = tech
        self.shapes = {}
        self.pairs = {}
        for name, via in tech.vias.items():
            if not via["generated"]:
                self.add(name, via["shapes"])
        for design in designs:
            for name, chunk in design.via_text.items():
                shapes = generated_via(chunk.split()[2:], tech)
                if name in self.shapes and sorted(self.shapes[name]) != sorted(shapes):
                    raise EcoError(f"via {name} has two definitions")
                self.add(name, shapes)

    def add(self, name, shapes):
        metals = sorted({shape[0] for shape in shapes if self.tech.routing(shape[0])}, key=self.tech.index)
        if len(metals) != 2:
            return
        self.shapes[name] = shapes
        self.pairs[name] = tuple(metals)

    def at(self, name, x, y, orientation="N"):
        if name not in self.shapes:
            raise EcoError(f"via {name} is defined neither in the technology LEF nor in a VIAS section")
        if orientation != "N":
            raise EcoError(f"via {name} is placed with orientation {orientation}, which is not handled")
        return [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in self.shapes[name]]


# WIRING
class Piece:
    __slots__ = ("kind", "layer", "shapes", "via", "point", "width", "element")

    def __init__(self, kind, layer, shapes, element, via=None, point=None, width=None):
        self.kind = kind
        self.layer = layer
        self.shapes = shapes
        self.element = element
        self.via = via
        self.point = point
        self.width = width


class Net:
    def __init__(self, name, text, tech, vias, rules, spans=False):
        self.name = name
        self.text = text
        self.connections = []
        self.use = None
        self.rule = None
        self.pieces = []
        self.elements = []
        self.wiring = None
        words = [(match.group(), match.start()) for match in re.finditer(r"\S+", text)] if spans else \
            [(word, 0) for word in text.split()]
        if words[0][0] != "-":
            raise EcoError(f"net statement does not start with '-': {text[:60]}")
        position = 2
        while words[position][0] == "(":
            close = position
            while words[close][0] != ")":
                close += 1
            self.connections.append((words[position + 1][0], words[position + 2][0]))
            position = close + 1
        while words[position][0] != ";":
            if words[position][0] != "+":
                raise EcoError(f"net {name}: unexpected '{words[position][0]}'")
            key = words[position + 1][0]
            if key in WIRING:
                if self.wiring is not None:
                    raise EcoError(f"net {name} has two wiring statements")
                start = position
                position = self.read_wiring(words, position + 2, tech, vias, rules)
                self.wiring = (key, words[start][1], words[position][1])
            else:
                position += 2
                while words[position][0] not in ("+", ";"):
                    if key == "USE":
                        self.use = words[position][0]
                    elif key == "NONDEFAULTRULE":
                        self.rule = words[position][0]
                    position += 1

    def wire_width(self, layer, taper, taper_rule, rules, tech):
        rule = taper_rule if taper_rule else (None if taper else self.rule)
        if rule is not None:
            if rule not in rules:
                raise EcoError(f"net {self.name}: rule {rule} is not in NONDEFAULTRULES")
            entry = rules[rule].get(layer, {})
            if "WIDTH" in entry:
                return entry["WIDTH"], entry.get("WIREEXT", entry["WIDTH"] // 2)
        width = tech.width(layer)
        return width, width // 2

    def read_wiring(self, words, position, tech, vias, rules):
        while True:
            layer = words[position][0]
            element = len(self.elements)
            element_start = words[position][1]
            position += 1
            taper = False
            taper_rule = None
            while words[position][0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                word = words[position][0]
                if word == "TAPER":
                    taper = True
                    position += 1
                elif word == "TAPERRULE":
                    taper_rule = words[position + 1][0]
                    position += 2
                else:
                    raise EcoError(f"net {self.name}: {word} in regular wiring is not handled")
            width, extension = self.wire_width(layer, taper, taper_rule, rules, tech)
            previous = None
            joined = False
            while True:
                word = words[position][0]
                if word == "(":
                    values = []
                    position += 1
                    while words[position][0] != ")":
                        values.append(words[position][0])
                        position += 1
                    position += 1
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    ending = int(values[2]) if len(values) > 2 else extension
                    point = (x, y, ending)
                    if previous is not None and joined:
                        self.pieces.append(self.segment(layer, previous, point, width, element))
                    previous = point
                    joined = True
                elif word == "VIRTUAL":
                    x = previous[0] if words[position + 2][0] == "*" else int(words[position + 2][0])
                    y = previous[1] if words[position + 3][0] == "*" else int(words[position + 3][0])
                    previous = (x, y, extension)
                    joined = True
                    position += 5
                elif word == "RECT":
                    x0, y0, x1, y1 = (int(words[position + offset][0]) for offset in range(2, 6))
                    shape = (layer, previous[0] + min(x0, x1), previous[1] + min(y0, y1),
                             previous[0] + max(x0, x1), previous[1] + max(y0, y1))
                    self.pieces.append(Piece("rect", layer, [shape], element))
                    position += 7
                elif word == "MASK":
                    raise EcoError(f"net {self.name}: MASK in regular wiring is not handled")
                elif word in ("NEW", "+", ";"):
                    break
                else:
                    orientation = "N"
                    if words[position + 1][0] in ORIENTATIONS:
                        orientation = words[position + 1][0]
                        position += 1
                    position += 1
                    if previous is None:
                        raise EcoError(f"net {self.name}: via {word} without a point")
                    shapes = vias.at(word, previous[0], previous[1], orientation)
                    bottom, top = vias.pairs[word]
                    self.pieces.append(Piece("via", bottom, shapes, element, via=word, point=previous[:2]))
                    if layer == bottom:
                        layer = top
                    elif layer == top:
                        layer = bottom
                    else:
                        raise EcoError(f"net {self.name}: via {word} does not touch layer {layer}")
                    width, extension = self.wire_width(layer, taper, taper_rule, rules, tech)
                    previous = (previous[0], previous[1], extension)
            self.elements.append((element_start, words[position][1]))
            if words[position][0] != "NEW":
                return position
            position += 1

    def segment(self, layer, start, end, width, element):
        half = width // 2
        if width % 2:
            raise EcoError(f"net {self.name}: odd wire width {width} on {layer}")
        (x0, y0, e0), (x1, y1, e1) = start, end
        if y0 == y1:
            if x1 < x0:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            shape = (layer, x0 - e0, y0 - half, x1 + e1, y0 + half)
        elif x0 == x1:
            if y1 < y0:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            shape = (layer, x0 - half, y0 - e0, x0 + half, y1 + e1)
        else:
            raise EcoError(f"net {self.name}: diagonal wire on {layer}")
        return Piece("wire", layer, [shape], element, width=width)

    def shapes(self, keep=None):
        for number, piece in enumerate(self.pieces):
            if keep is None or keep[number]:
                yield from piece.shapes

    def header(self):
        if self.wiring:
            return self.text[:self.wiring[1]]
        return self.text[:self.text.rindex(";")].rstrip(" \t\n") + INDENT

    def element_texts(self):
        texts = []
        for start, stop in self.elements:
            texts.append(self.text[start:stop])
        return texts

    def rebuilt(self, keep_elements, extra_texts=()):
        if self.wiring is None and not extra_texts:
            return self.text
        texts = [text for text, keep in zip(self.element_texts(), keep_elements) if keep] + list(extra_texts)
        head = self.header()
        tail = self.text[self.wiring[2]:] if self.wiring else self.text[self.text.rindex(";"):]
        if not texts:
            return head.rstrip(" \t\n") + " " + tail
        keyword = self.wiring[0] if self.wiring else "ROUTED"
        joined = []
        for number, text in enumerate(texts):
            if number == len(texts) - 1:
                joined.append(text.rstrip(" \t\n") + " ")
            elif "\n" in text:
                joined.append(text)
            else:
                joined.append(text.rstrip(" \t") + INDENT)
        return head + f"+ {keyword} " + "NEW ".join(joined) + tail


# CONNECTIVITY
class Graph:
    def __init__(self, count):
        self.edges = [set() for _ in range(count)]

    def join(self, a, b):
        if a != b:
            self.edges[a].add(b)
            self.edges[b].add(a)


def contacts(items):
    """Pairs of items whose shapes touch on one layer, with the rectangle they share."""
    by_layer = defaultdict(list)
    for node, layer, box in items:
        by_layer[layer].append((box, node))
    for layer, entries in by_layer.items():
        entries.sort()
        active = []
        for box, node in entries:
            active = [entry for entry in active if entry[0][2] >= box[0]]
            for other, other_node in active:
                if other_node != node and touches(box, other):
                    yield node, other_node, layer, (max(box[0], other[0]), max(box[1], other[1]),
                                                     min(box[2], other[2]), min(box[3], other[3]))
            active.append((box, node))


def connect(items, graph):
    for node, other, _, _ in contacts(items):
        graph.join(node, other)


def junction_graph(items, count):
    """Pieces and pins joined through junctions: contacts that touch on one layer are one junction, so a via pad
    that sits on a straight run of wire hangs off one junction and is a leaf once its other side is gone."""
    found = list(contacts(items))
    parent = list(range(len(found)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for first, second, _, _ in contacts([(number, layer, box) for number, (_, _, layer, box) in enumerate(found)]):
        parent[root(first)] = root(second)
    roots = sorted({root(number) for number in range(len(found))})
    junction = {number: count + position for position, number in enumerate(roots)}
    graph = Graph(count + len(roots))
    for number, (node, other, _, _) in enumerate(found):
        graph.join(node, junction[root(number)])
        graph.join(other, junction[root(number)])
    return graph


def components(graph, alive):
    seen = [False] * len(graph.edges)
    groups = []
    for start in range(len(graph.edges)):
        if seen[start] or not alive[start]:
            continue
        seen[start] = True
        stack = [start]
        group = []
        while stack:
            node = stack.pop()
            group.append(node)
            for other in graph.edges[node]:
                if alive[other] and not seen[other]:
                    seen[other] = True
                    stack.append(other)
        groups.append(group)
    return groups


def blocks(graph, alive):
    count = len(graph.edges)
    order = [0] * count
    low = [0] * count
    found = []
    clock = 1
    for root in range(count):
        if order[root] or not alive[root]:
            continue
        order[root] = low[root] = clock
        clock += 1
        stack = [(root, -1, iter(graph.edges[root]))]
        edges = []
        while stack:
            node, parent, children = stack[-1]
            advanced = False
            for child in children:
                if not alive[child] or child == parent:
                    continue
                if not order[child]:
                    order[child] = low[child] = clock
                    clock += 1
                    edges.append((node, child))
                    stack.append((child, node, iter(graph.edges[child])))
                    advanced = True
                    break
                if order[child] < order[node]:
                    low[node] = min(low[node], order[child])
                    edges.append((node, child))
            if advanced:
                continue
            stack.pop()
            if parent >= 0:
                low[parent] = min(low[parent], low[node])
                if low[node] >= order[parent]:
                    block = set()
                    while True:
                        a, b = edges.pop()
                        block.add(a)
                        block.add(b)
                        if (a, b) == (parent, node):
                            break
                    found.append(block)
            elif not graph.edges[node] or not any(alive[other] for other in graph.edges[node]):
                found.append({node})
    return found


def steiner(graph, alive, terminals):
    """Nodes on some simple path between two terminals: leaf blocks without a terminal of their own are peeled."""
    keep = list(alive)
    for group in components(graph, alive):
        if sum(1 for node in group if node in terminals) < 2:
            for node in group:
                keep[node] = False
    found = [block for block in blocks(graph, keep) if any(keep[node] for node in block)]
    owners = defaultdict(set)
    for number, block in enumerate(found):
        for node in block:
            owners[node].add(number)
    live = set(range(len(found)))
    waiting = list(live)
    while waiting:
        number = waiting.pop()
        if number not in live:
            continue
        block = found[number]
        cuts = [node for node in block if len(owners[node]) > 1]
        if len(cuts) > 1 or any(node in terminals for node in block if node not in cuts):
            continue
        live.discard(number)
        for node in block:
            owners[node].discard(number)
            if not owners[node]:
                keep[node] = False
            waiting.extend(owners[node])
    return keep


# PLAN
class Plan:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        unknown = set(data) - {"route", "branches", "pruned", "pins"}
        if unknown:
            raise EcoError(f"plan {path}: unknown keys {sorted(unknown)}")
        self.route = list(data.get("route", []))
        self.branches = data.get("branches", [])
        self.pruned = data.get("pruned", [])
        self.pins = {}
        for key, entry in data.get("pins", {}).items():
            key = plain(key)
            boxes = []
            for box in entry["boxes"]:
                if len(box) == 5:
                    boxes.append((box[0], *box[1:]))
                else:
                    boxes.append((entry["layer"], *box))
            self.pins[key] = boxes
        self.tapped = {branch["net"]: branch for branch in self.branches}
        if len(self.tapped) != len(self.branches):
            raise EcoError("a net is tapped by two branch entries")
        self.pruned_by_net = defaultdict(list)
        for entry in self.pruned:
            self.pruned_by_net[entry["net"]].append(entry)
        overlap = set(self.route) & (set(self.tapped) | set(self.pruned_by_net))
        if overlap:
            raise EcoError(f"nets both routed whole and tapped or pruned: {sorted(overlap)}")

    def pin(self, instance, pin):
        key = f"{plain(instance)}/{pin}"
        if key not in self.pins:
            raise EcoError(f"plan gives no box for pin {key}")
        return self.pins[key]

    def touched(self):
        return set(self.route) | set(self.tapped) | set(self.pruned_by_net)


def key(pin):
    return plain(pin[0]), pin[1]


def branch_pins(net, branch):
    """The branch's pins as the design spells them: the new pins, then the anchor."""
    spelled = {key(pin): pin for pin in net.connections}
    wanted = [key(pin) for pin in branch["pins"]] + [key(branch["anchor"])]
    missing = [pin for pin in wanted if pin not in spelled]
    if missing:
        raise EcoError(f"net {net.name} does not list the branch pins {missing}")
    return [spelled[pin] for pin in wanted]


def branch_name(net):
    return f"{net}__branch"


def pin_nodes(plan, connections, first):
    items = []
    nodes = {}
    for number, (instance, pin) in enumerate(connections):
        nodes[(instance, pin)] = first + number
        for layer, *box in plan.pin(instance, pin):
            items.append((first + number, layer, tuple(box)))
    return nodes, items


def piece_items(net, keep=None):
    items = []
    for number, piece in enumerate(net.pieces):
        if keep is None or keep[number]:
            for layer, *box in piece.shapes:
                items.append((number, layer, tuple(box)))
    return items


def open_pins(net, plan, connections, keep=None):
    """Pins of connections that the wiring leaves apart from the first one."""
    nodes, items = pin_nodes(plan, connections, len(net.pieces))
    graph = Graph(len(net.pieces) + len(connections))
    connect(piece_items(net, keep) + items, graph)
    alive = [True] * len(graph.edges)
    for number in range(len(net.pieces)):
        alive[number] = keep is None or keep[number]
    groups = components(graph, alive)
    for group in groups:
        members = set(group)
        if nodes and next(iter(nodes.values())) in members:
            return [pin for pin, node in nodes.items() if node not in members], groups
    return [], groups


def prune_net(net, plan, entries):
    """Keeps the pieces of wiring that still lie between remaining pins and checks the result."""
    removed = sorted({key((entry["inst"], entry["pin"])) for entry in entries})
    if set(removed) & {key(pin) for pin in net.connections}:
        raise EcoError(f"net {net.name} still lists a pruned pin among its connections")
    # A tapped net's new pins have no wiring until their branch is routed.
    new_pins = {key(pin) for pin in plan.tapped[net.name]["pins"]} if net.name in plan.tapped else set()
    remaining = [pin for pin in net.connections if key(pin) not in new_pins]

    all_pins = remaining + removed
    nodes, items = pin_nodes(plan, remaining, len(net.pieces))
    removed_items = []
    for entry in entries:
        node = len(net.pieces) + len(remaining) + removed.index(key((entry["inst"], entry["pin"])))
        removed_items.append((node, entry["layer"], tuple(entry["box"])))
    for number, pin in enumerate(removed):
        if f"{pin[0]}/{pin[1]}" in plan.pins:
            for layer, *box in plan.pins[f"{pin[0]}/{pin[1]}"]:
                removed_items.append((len(net.pieces) + len(remaining) + number, layer, tuple(box)))
    graph = Graph(len(net.pieces) + len(all_pins))
    connect(piece_items(net) + items + removed_items, graph)

    # wiring before the change
    groups = components(graph, [True] * len(graph.edges))
    if len(groups) != 1:
        sizes = sorted(len(group) for group in groups)
        raise EcoError(f"net {net.name}: its wiring and pins fall into {len(groups)} parts before pruning "
                       f"(sizes {sizes}), so the wiring or the pin boxes are misread")

    # pieces between remaining pins
    # A piece that joined nothing before the change either (a short run inside a longer one) stays, unless it
    # touches a removed pin.
    count = len(net.pieces) + len(all_pins)
    junctions = junction_graph(piece_items(net) + items + removed_items, count)
    every = [True] * len(junctions.edges)
    before = steiner(junctions, every, set(range(len(net.pieces), count)))
    alive = list(every)
    for node in range(len(net.pieces) + len(remaining), count):
        alive[node] = False
    after = steiner(junctions, alive, set(nodes.values()))

    def on_removed(piece):
        return any(layer == other and touches(box, other_box)
                   for layer, *box in piece.shapes for _, other, other_box in removed_items)

    keep = [after[number] or (not before[number] and not on_removed(piece))
            for number, piece in enumerate(net.pieces)]
    if len(remaining) < 2:
        keep = [False] * len(net.pieces)
    else:
        _, groups = open_pins(net, plan, remaining, keep)
        first = next(iter(nodes.values()))
        for group in groups:
            if first not in group:
                for node in group:
                    if node < len(net.pieces):
                        keep[node] = False

    # too much: an open between remaining pins
    if len(remaining) > 1:
        apart, _ = open_pins(net, plan, remaining, keep)
        if apart:
            raise EcoError(f"net {net.name}: pruning opens pins {apart}")

    # too little: wiring still on a removed pin
    for number, piece in enumerate(net.pieces):
        if keep[number] and on_removed(piece):
            raise EcoError(f"net {net.name}: a kept {piece.kind} on {piece.layer} still touches a removed pin "
                           f"({', '.join('/'.join(pin) for pin in removed)})")
    return keep


def element_mask(net, keep):
    mask = [True] * len(net.elements)
    partial = set()
    for number, piece in enumerate(net.pieces):
        if not keep[number]:
            mask[piece.element] = False
        else:
            partial.add(piece.element)
    for element in partial:
        if not mask[element]:
            raise EcoError(f"net {net.name}: wiring statement {element} is only partly pruned; write it one "
                           "piece a statement")
    return mask


# SPECIAL WIRING
def special_lines(net):
    lines = []
    for piece in net.pieces:
        if piece.kind == "via":
            lines.append(f"{piece.layer} 0 ( {piece.point[0]} {piece.point[1]} ) {piece.via}")
            continue
        layer, x0, y0, x1, y1 = piece.shapes[0]
        if piece.kind == "wire" and x1 - x0 != y1 - y0:
            width = min(x1 - x0, y1 - y0)
            if y1 - y0 == width:
                middle = (y0 + y1) // 2
                lines.append(f"{layer} {width} ( {x0} {middle} ) ( {x1} {middle} )")
            else:
                middle = (x0 + x1) // 2
                lines.append(f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )")
        else:
            for box in even_rects(x0, y0, x1, y1):
                lines.append("RECT {} ( {} {} ) ( {} {} )".format(layer, *box))
    return lines


def even_rects(x0, y0, x1, y1):
    """The database drops a special RECT whose sides are both odd, so such a rectangle is written as two that
    overlap by all but one unit and cover it exactly."""
    if (x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0:
        return [(x0, y0, x1, y1)]
    if x1 - x0 > 1:
        return [(x0, y0, x1 - 1, y1), (x0 + 1, y0, x1, y1)]
    if y1 - y0 > 1:
        return [(x0, y0, x1, y1 - 1), (x0, y0 + 1, x1, y1)]
    raise EcoError(f"a rectangle of one unit at ({x0} {y0}) cannot be held")


def special_text(name, connections, use, lines):
    text = f"    - {name}"
    for instance, pin in connections:
        text += f" ( {instance} {pin} )"
    if use:
        text += f" + USE {use}"
    paths = [line for line in lines if not line.startswith("RECT ")]
    rects = [line for line in lines if line.startswith("RECT ")]
    for number, line in enumerate(paths):
        text += (INDENT + "+ ROUTED " if number == 0 else INDENT + "NEW ") + line
    for line in rects:
        text += INDENT + "+ " + line
    return text + " ;\n"


def regular_text(name, connections, use, rule):
    text = f"    - {name}"
    for instance, pin in connections:
        text += f" ( {instance} {pin} )"
    if use:
        text += f" + USE {use}"
    if rule:
        text += f" + NONDEFAULTRULE {rule}"
    return text + " ;\n"


# COMMANDS
def load(options, *paths):
    designs = [Design(path) for path in paths]
    tech = Technology(options.tech, designs[0].dbu)
    vias = Vias(tech, designs)
    return designs, tech, vias


def parse(design, name, tech, vias, spans=True):
    if name not in design.net_text:
        raise EcoError(f"{design.path} has no net {name}")
    return Net(name, design.net_text[name], tech, vias, design.rules, spans=spans)


def pruned_nets(design, plan, tech, vias):
    result = {}
    for name, entries in plan.pruned_by_net.items():
        net = parse(design, name, tech, vias)
        keep = prune_net(net, plan, entries)
        result[name] = (net, keep)
        print(f"prune {name}: {len(net.pieces) - sum(keep)} of {len(net.pieces)} pieces removed, "
              f"{len(net.connections)} pins remain")
    return result


def replace_section(text, section, body, count):
    head = re.sub(r"\d+", str(count), section.head, count=1)
    return text[:section.start] + head + body + section.tail + text[section.end:]


def write_nets(design, texts):
    section = design.sections["NETS"]
    body = design.net_prefix + "".join(texts[name] for name in design.net_order)
    return replace_section(design.text, section, body, len(design.net_order))


def command_prune(options):
    (design,), tech, vias = load(options, options.def_file)
    plan = Plan(options.plan)
    texts = dict(design.net_text)
    for name, (net, keep) in pruned_nets(design, plan, tech, vias).items():
        texts[name] = net.rebuilt(element_mask(net, keep))
    with open(options.out, "w") as handle:
        handle.write(write_nets(design, texts))
    return 0


def top_index(options, tech):
    return tech.index(options.top_layer) if options.top_layer else None


def highest(net, tech):
    return max((tech.index(layer) for piece in net.pieces for layer, *_ in piece.shapes), default=-1)


def distance(first, second):
    return max(0, max(first[0], second[0]) - min(first[2], second[2])) + \
        max(0, max(first[1], second[1]) - min(first[3], second[3]))


def free_stretches(low, high, blocked):
    stretches = []
    for start, stop in sorted(blocked):
        if start > low:
            stretches.append((low, min(start, high)))
        low = max(low, stop)
    if low < high:
        stretches.append((low, high))
    return [(start, stop) for start, stop in stretches if stop > start]


def pin_islands(net, plan, tech, top, skip):
    """Pieces of a net's wiring that reach one of its old pins on layers up to the top layer. A branch that ends on
    any other piece, such as a long run that only met4 joins to the pins, would take that run's metal onto the new
    gate alone before met4 is made, and break the antenna rule."""
    existing = [pin for pin in net.connections if pin not in skip and pin[0] != "PIN"]
    keep = [all(tech.index(layer) <= top for layer, *_ in piece.shapes) for piece in net.pieces]
    nodes, items = pin_nodes(plan, existing, len(net.pieces))
    graph = Graph(len(net.pieces) + len(existing))
    connect(piece_items(net, keep) + items, graph)
    allowed = set()
    for group in components(graph, keep + [True] * len(existing)):
        if any(node >= len(net.pieces) for node in group):
            allowed.update(node for node in group if node < len(net.pieces))
    return allowed


def find_anchor(net, targets, tech, top, allowed=None):
    """A stretch of a wire of the tapped net, clear of its other shapes by a wire width, where the branch can
    end. It becomes a pin of the branch in the scratch design, and the tapped net keeps the rest of that wire.
    met1 beside the cells is crowded with pins, where the router found no clean way onto a stretch, so a stretch
    above it is taken where the net has one."""
    routing = sorted(tech.index(name) for name in tech.order if tech.layers[name]["type"] == "ROUTING")
    for floor in (routing[1], routing[0]):
        found = anchor_above(net, targets, tech, top, floor, allowed)
        if found is not None:
            return found
    return None


def anchor_above(net, targets, tech, top, floor, allowed):
    best = None
    for number, piece in enumerate(net.pieces):
        if piece.kind != "wire" or (allowed is not None and number not in allowed):
            continue
        layer, x0, y0, x1, y1 = piece.shapes[0]
        index = tech.index(layer)
        if index <= floor or (top is not None and index > top):
            continue
        width = piece.width
        horizontal = x1 - x0 > y1 - y0
        low, high = (x0, x1) if horizontal else (y0, y1)
        grown = (x0 - width, y0 - width, x1 + width, y1 + width)
        blocked = []
        for other_number, other in enumerate(net.pieces):
            for other_layer, *box in other.shapes:
                if other_number != number and other_layer == layer and touches(grown, box):
                    blocked.append((box[0] - width, box[2] + width) if horizontal else (box[1] - width, box[3] + width))
        length = max(600, 4 * width)
        for start, stop in free_stretches(low, high, blocked):
            if stop - start < length:
                continue
            for first in (start, stop - length, *(
                    min(max(value, start), stop - length) for box in targets
                    for value in ((box[0], box[2]) if horizontal else (box[1], box[3])))):
                pin = (first, y0, first + length, y1) if horizontal else (x0, first, x1, first + length)
                cost = (min(distance(pin, box) for box in targets), index)
                if best is None or cost < best[0]:
                    best = (cost, number, layer, pin, horizontal, width)
    if best is None:
        return None
    _, number, layer, pin, horizontal, width = best
    piece = net.pieces[number]
    _, x0, y0, x1, y1 = piece.shapes[0]
    rest = []
    if horizontal:
        parts = ((x0, y0, pin[0] - width, y1), (pin[2] + width, y0, x1, y1))
    else:
        parts = ((x0, y0, x1, pin[1] - width), (x0, pin[3] + width, x1, y1))
    for part in parts:
        if part[2] > part[0] and part[3] > part[1]:
            rest.append(Piece("rect", layer, [(layer, *part)], piece.element))
    net.pieces[number:number + 1] = rest
    return layer, pin


def anchor_name(net):
    return f"{net}__anchor"


def pin_text(name, net, use, layer, box):
    x0, y0, x1, y1 = box
    return (f"    - {name} + NET {net} + DIRECTION INOUT + USE {use or 'SIGNAL'}\n"
            f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {x1 - x0} {y1 - y0} )\n"
            f"        + FIXED ( {x0} {y0} ) N ;\n")


def add_statements(text, section, statements):
    """The text with statements added at the end of a section that starts at or after section.start."""
    if not statements:
        return text, 0
    block = re.sub(r"\d+", str(section.count + len(statements)), section.head, count=1) + \
        text[section.body_start:section.body_end] + "".join(statements) + section.tail
    return text[:section.start] + block + text[section.end:], len(block) - (section.end - section.start)


def command_scratch(options):
    (design,), tech, vias = load(options, options.def_file)
    plan = Plan(options.plan)
    pruned = pruned_nets(design, plan, tech, vias)
    for name in list(plan.route) + list(plan.tapped):
        if name not in design.net_text:
            raise EcoError(f"{design.path} has no net {name}")
    top = top_index(options, tech)
    if options.move_pruned and top is None:
        raise EcoError("--move-pruned needs --top-layer")

    # nets to route
    nets = []
    for name in plan.route:
        net = parse(design, name, tech, vias, spans=False)
        nets.append(regular_text(name, net.connections, net.use, net.rule))

    # A pruned net's remaining wiring can cover pins that the change needs, as a tie net's met1 run covers the
    # spare inputs beside the one it lost. With --move-pruned such a net stays regular wiring, which the router
    # may shift to reach those pins, unless it reaches above the top layer, where the router would route it anew.
    movable = set()
    if options.move_pruned:
        for name, (net, keep) in pruned.items():
            if name not in plan.tapped and highest(net, tech) <= top:
                movable.add(name)
                nets.append(net.rebuilt(element_mask(net, keep)))
        print(f"scratch: {len(movable)} of {len(pruned)} pruned nets left to the router to adjust")

    # held nets and branches
    # A branch ends on a stretch of its net's own wire, which it owns as a pin while it is routed. Ending it on a
    # pin of the net instead leaves the net's held via on that pin, which the router reports as a short or, on a
    # small pin, finds no way in past.
    held = []
    pins = []
    pieces = 0
    for name in design.net_order:
        if name in plan.route or name in movable:
            continue
        if name in pruned:
            net, keep = pruned[name]
            net.pieces = [piece for piece, kept in zip(net.pieces, keep) if kept]
        else:
            net = Net(name, design.net_text[name], tech, vias, design.rules)
        connections = net.connections
        if name in plan.tapped:
            branch = plan.tapped[name]
            new_pins = branch_pins(net, branch)[:-1]
            targets = [tuple(box) for pin in new_pins for _, *box in plan.pin(*pin)]
            ceiling = top if top is not None else max(tech.index(name) for name in tech.order)
            allowed = pin_islands(net, plan, tech, ceiling, set(new_pins))
            anchor = find_anchor(net, targets, tech, top, allowed)
            if anchor is None:
                moved = branch_pins(net, branch)
                print(f"scratch: {name} has no wire stretch to end its branch on, so the branch takes its pin "
                      f"{'/'.join(moved[-1])}")
            else:
                moved = new_pins + [("PIN", anchor_name(name))]
                pins.append(pin_text(anchor_name(name), branch_name(name), net.use, *anchor))
                print(f"scratch: {name} takes its branch on {anchor[0]} at {anchor[1]}")
            connections = [pin for pin in connections if pin not in moved]
            nets.append(regular_text(branch_name(name), moved, net.use, net.rule))
        pieces += len(net.pieces)
        held.append(special_text(name, connections, net.use, special_lines(net)))

    text = design.text
    special = design.sections["SPECIALNETS"]
    nets_section = design.sections["NETS"]
    pin_section = design.sections["PINS"]
    if not special.found:
        raise EcoError(f"{design.path} has no SPECIALNETS section")
    if not special.start < nets_section.start or (pin_section.found and not pin_section.start < special.start):
        raise EcoError("PINS, SPECIALNETS and NETS are expected in that order")
    text, offset = add_statements(text, special, held)
    if pin_section.found:
        text, pin_offset = add_statements(text, pin_section, pins)
    elif pins:
        block = f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n"
        text = text[:special.start] + block + text[special.start:]
        pin_offset = len(block)
    else:
        pin_offset = 0
    start = nets_section.start + offset + pin_offset
    end = nets_section.end + offset + pin_offset
    text = text[:start] + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + text[end:]
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"scratch: {len(held)} nets held as special wiring with {pieces} pieces, {len(nets)} regular nets")
    return 0


def layer_names(net, tech):
    layers = {layer for piece in net.pieces for layer, *_ in piece.shapes if tech.routing(layer)}
    return "/".join(sorted(layers, key=tech.index))


def shape_count(net):
    return Counter(shape for piece in net.pieces for shape in piece.shapes)


def command_splice(options):
    (design, routed), tech, vias = load(options, options.def_file, options.routed)
    plan = Plan(options.plan)
    pruned = pruned_nets(design, plan, tech, vias)
    texts = dict(design.net_text)
    used_vias = set()
    top = top_index(options, tech)

    # cells
    before = design.components()
    after = routed.components()
    if before != after:
        added = sorted(set(after) - set(before))
        changed = sorted(name for name in set(after) & set(before) if after[name] != before[name])
        gone = sorted(set(before) - set(after))
        raise EcoError(f"the routed design changed cells: {len(added)} added {added[:5]}, {len(gone)} removed "
                       f"{gone[:5]}, {len(changed)} moved or changed {changed[:5]}")

    # router violations
    if options.drc:
        check_violations(options.drc, design, plan, tech, vias)

    # pruned nets
    for name, (net, keep) in pruned.items():
        if name in plan.tapped:
            continue
        if name not in routed.net_text:
            texts[name] = net.rebuilt(element_mask(net, keep))
            continue
        new = parse(routed, name, tech, vias)
        if sorted(map(key, new.connections)) != sorted(map(key, net.connections)):
            raise EcoError(f"net {name}: the routed design lists other pins")
        start = Counter(shape for piece, kept in zip(net.pieces, keep) if kept for shape in piece.shapes)
        check_frozen(name, start, shape_count(new), tech, top)
        texts[name] = net.rebuilt([False] * len(net.elements), new.element_texts())
        final = Net(name, texts[name], tech, vias, design.rules, spans=True)
        check_pins(final, plan, final.connections, "the adjusted wiring")
        for piece in final.pieces:
            if any(layer == entry["layer"] and touches(box, entry["box"]) for layer, *box in piece.shapes
                   for entry in plan.pruned_by_net[name]):
                raise EcoError(f"net {name}: the adjusted wiring touches a removed pin")
        kept = sum((start & shape_count(new)).values())
        print(f"adjust {name}: {kept} of {sum(start.values())} shapes kept, "
              f"{sum(shape_count(new).values()) - kept} new")

    # nets routed whole
    for name in plan.route:
        start = parse(design, name, tech, vias)
        new = parse(routed, name, tech, vias)
        if sorted(map(key, new.connections)) != sorted(map(key, start.connections)):
            raise EcoError(f"net {name}: the routed design lists other pins")
        if new.wiring is None:
            raise EcoError(f"net {name} has no wiring in {routed.path}")
        check_layers(new, tech, top)
        used_vias |= {piece.via for piece in new.pieces if piece.via}
        texts[name] = start.rebuilt([False] * len(start.elements), new.element_texts())
        final = Net(name, texts[name], tech, vias, design.rules, spans=True)
        check_pins(final, plan, final.connections, "the routed wiring")
        print(f"route {name}: {len(new.pieces)} pieces on {layer_names(new, tech)}")

    # branches
    for name, branch in plan.tapped.items():
        start = parse(design, name, tech, vias)
        new = parse(routed, branch_name(name), tech, vias)
        pins = branch_pins(start, branch)
        wanted = (sorted(map(key, pins)), sorted(map(key, pins[:-1] + [("PIN", anchor_name(name))])))
        if sorted(map(key, new.connections)) not in wanted:
            raise EcoError(f"net {branch_name(name)}: the routed design lists other pins")
        if new.wiring is None:
            raise EcoError(f"net {branch_name(name)} has no wiring in {routed.path}")
        check_layers(new, tech, top)
        used_vias |= {piece.via for piece in new.pieces if piece.via}
        if name in pruned:
            net, keep = pruned[name]
            mask = element_mask(net, keep)
        else:
            mask = [True] * len(start.elements)
        # A branch wire that lies wholly on the net's old wire, where the branch took its stretch, adds no
        # connection and reads as an overlap, so it is left out.
        old_shapes = [shape for piece in start.pieces for shape in piece.shapes]
        covered = set()
        for element in range(len(new.elements)):
            pieces = [piece for piece in new.pieces if piece.element == element]
            if pieces and all(piece.kind != "via" and all(
                    any(layer == other[0] and other[1] <= x0 and other[2] <= y0 and x1 <= other[3] and y1 <= other[4]
                        for other in old_shapes)
                    for layer, x0, y0, x1, y1 in piece.shapes) for piece in pieces):
                covered.add(element)
        extra = [text for element, text in enumerate(new.element_texts()) if element not in covered]
        texts[name] = start.rebuilt(mask, extra)
        final = Net(name, texts[name], tech, vias, design.rules, spans=True)
        check_pins(final, plan, pins, "the branch")
        print(f"branch {name}: {len(new.pieces)} pieces on {layer_names(new, tech)}"
              + (f", {len(covered)} on the old wire left out" if covered else ""))

    # held wiring
    if options.scratch:
        check_held(options.scratch, routed, tech, vias)

    text = write_nets(design, texts)
    extra = [routed.via_text[name] for name in sorted(used_vias)
             if name not in design.via_text and name in routed.via_text]
    if extra:
        section = design.sections["VIAS"]
        if not section.found:
            raise EcoError("the routed wiring uses generated vias and the design has no VIAS section")
        text = text[:section.start] + re.sub(r"\d+", str(section.count + len(extra)), section.head, count=1) + \
            text[section.body_start:section.body_end] + "".join(extra) + text[section.body_end:]
        print(f"splice: {len(extra)} via definitions taken from the routed design")

    with open(options.out, "w") as handle:
        handle.write(text)
    check_final(design, Design(options.out), plan, bool(extra))
    return 0


def check_pins(net, plan, pins, what):
    apart, _ = open_pins(net, plan, pins)
    if apart:
        raise EcoError(f"net {net.name}: {what} leaves pins {apart} apart")


def check_frozen(name, before, after, tech, top):
    if top is None:
        return
    upper_before = Counter({shape: count for shape, count in before.items() if tech.index(shape[0]) > top})
    upper_after = Counter({shape: count for shape, count in after.items() if tech.index(shape[0]) > top})
    if upper_before != upper_after:
        raise EcoError(f"net {name}: the router changed wiring above {tech.order[top]}")


def check_violations(path, design, plan, tech, vias):
    """Violations between a tapped net and its branch vanish once the branch is spliced into the net, so they are
    accepted where they touch the net's own shapes or its anchor pin; any other violation fails."""
    families = {}
    for name, branch in plan.tapped.items():
        net = parse(design, name, tech, vias, spans=False)
        shapes = list(net.shapes()) + [tuple(shape) for shape in plan.pin(*branch["anchor"])]
        families[name] = families[branch_name(name)] = (name, shapes)
    accepted = 0
    other = []
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"(?=violation type:)", text):
        if not block.strip():
            continue
        kind = re.search(r"violation type: *(.+)", block)
        nets = re.findall(r"net:(\S+)", block)
        box = re.search(r"bbox = *\( *([-\d.]+), *([-\d.]+) *\) *- *\( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)",
                        block)
        if kind is None or box is None:
            raise EcoError(f"cannot read the violation report {path}: {block.strip()[:80]}")
        layer = box.group(5)
        area = tuple(round(float(box.group(number)) * design.dbu) for number in range(1, 5))
        owners = {families[net][0] if net in families else None for net in nets}
        if nets and len(owners) == 1 and None not in owners:
            _, shapes = families[nets[0]]
            if any(shape_layer == layer and touches(area, box) for shape_layer, *box in shapes):
                accepted += 1
                continue
        other.append(f"{kind.group(1).strip()} on {layer} at {area} ({' '.join(nets)})")
    print(f"violations: {accepted} between tapped nets and their branches, {len(other)} others")
    if other:
        raise EcoError(f"the router left {len(other)} violations: {'; '.join(other[:5])}")


def check_layers(net, tech, top):
    if top is None:
        return
    for piece in net.pieces:
        for layer, *_ in piece.shapes:
            if tech.index(layer) > top:
                raise EcoError(f"net {net.name}: new wiring reaches {layer}")


def held_shapes(design, tech, vias, names=None):
    section = design.sections["SPECIALNETS"]
    shapes = {}
    for name, chunk in section.statements(design.text)[1]:
        if names is not None and name not in names:
            continue
        shapes[name] = Counter(special_shapes(chunk, vias))
    return shapes


def special_shapes(chunk, vias):
    words = chunk.split()
    position = 0
    found = []
    while position < len(words):
        if words[position] != "+":
            position += 1
            continue
        key = words[position + 1]
        position += 2
        if key == "RECT":
            layer = words[position]
            x0, y0, x1, y1 = (int(words[position + offset]) for offset in (2, 3, 6, 7))
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            position += 9
        elif key == "VIA":
            name = words[position]
            position += 1
            if words[position] in ORIENTATIONS:
                position += 1
            while position < len(words) and words[position] == "(":
                found.extend(vias.at(name, int(words[position + 1]), int(words[position + 2])))
                position += 4
        elif key == "POLYGON":
            raise EcoError("special wiring with POLYGON shapes is not handled")
        elif key in WIRING or key == "SHIELD":
            if key == "SHIELD":
                position += 1
            while True:
                layer = words[position]
                width = int(words[position + 1])
                position += 2
                while words[position] == "+":
                    position += 3 if words[position + 1] in ("SHAPE", "STYLE", "MASK") else 2
                previous = None
                while words[position] not in ("NEW", "+", ";"):
                    if words[position] == "(":
                        close = words.index(")", position)
                        values = words[position + 1:close]
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        extension = int(values[2]) if len(values) > 2 else 0
                        if previous is not None:
                            found.append(special_segment(layer, previous, (x, y, extension), width))
                        previous = (x, y, extension)
                        position = close + 1
                    elif words[position] == "MASK":
                        position += 2
                    else:
                        found.extend(vias.at(words[position], previous[0], previous[1]))
                        position += 1
                if words[position] != "NEW":
                    break
                position += 1
    return found


def special_segment(layer, start, end, width):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    if y0 == y1:
        if x1 < x0:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        return (layer, x0 - e0, y0 - half, x1 + e1, y0 + half)
    if y1 < y0:
        (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
    return (layer, x0 - half, y0 - e0, x0 + half, y1 + e1)


def check_held(scratch_path, routed, tech, vias):
    scratch = Design(scratch_path)
    names = set(scratch.special_names())
    before = held_shapes(scratch, tech, vias, names)
    after = held_shapes(routed, tech, vias, names)
    changed = sorted(name for name in names if before.get(name) != after.get(name))
    print(f"held: {len(names)} special nets compared, {len(changed)} changed")
    if changed:
        raise EcoError(f"the router changed held wiring of {len(changed)} nets: {changed[:5]}")


def check_final(design, final, plan, vias_added):
    touched = plan.touched()
    changed = [name for name in design.net_order if final.net_text.get(name) != design.net_text[name]]
    outside = [name for name in changed if name not in touched]
    print(f"splice: {len(changed)} nets changed, {len(outside)} outside the plan")
    if outside or final.net_order != design.net_order:
        raise EcoError(f"nets outside the plan changed: {outside[:10]}")
    if outside_nets(design, vias_added) != outside_nets(final, vias_added):
        raise EcoError("text outside the nets changed")


def outside_nets(design, skip_vias):
    nets = design.sections["NETS"]
    text = design.text[:nets.body_start] + design.text[nets.body_end:]
    vias = design.sections["VIAS"]
    if skip_vias:
        text = text[:vias.start] + text[vias.end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Hold, route and splice the wiring of a metal-only change.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prune", "scratch", "splice"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True, help="the edited design")
        command.add_argument("--plan", required=True)
        command.add_argument("--tech", required=True, action="append", help="technology LEF")
        command.add_argument("--out", required=True)
        if name in ("scratch", "splice"):
            command.add_argument("--top-layer", help="highest layer that new wiring may use")
        if name == "scratch":
            command.add_argument("--move-pruned", action="store_true",
                                 help="leave pruned nets below the top layer to the router to adjust")
        if name == "splice":
            command.add_argument("--routed", required=True, help="the routed scratch design")
            command.add_argument("--scratch", help="the scratch design, to check that held wiring stayed")
            command.add_argument("--drc", help="the router's violation report, to check where violations lie")
    options = parser.parse_args()
    try:
        return {"prune": command_prune, "scratch": command_scratch, "splice": command_splice}[options.command](options)
    except EcoError as error:
        print(f"eco_def: {error}", file=sys.stderr)
        return 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"eco_def: {type(error).__name__}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
