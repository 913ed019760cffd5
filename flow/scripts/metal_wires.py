#!/usr/bin/env python3
"""Wiring of a metal-only patch, edited in the DEF so that the held masks keep their shapes.

cut:    takes the wire off each pin that the patch moved off a net (the spare inputs off their tie
        nets, a result's old driver off its result). The net's routing is read as a graph of
        nodes (segment ends, via points) and edges (segments split at the nodes on them, vias);
        the vias onto a moved pin go, then every dead-end edge on a free layer, until none is left.
        A via landing that loses its last wire gets a patch for the layer's least area. It fails
        if a shape on a held layer would go, if the pins left are no longer joined by the shapes
        left, or if an open end is left on a net that gets no branch. It also writes where each
        branch is to join its net's wire: the open end that the cut left, or else the node of the
        wire on a free routing layer nearest to the new pin.
splice: adds the wiring that the router drew for the patch's nets in a scratch copy of the
        layout to those nets in the cut DEF, joined the way the router joins wire: a via that is
        there already is dropped, branch wire that runs along old wire is cut back to it, and a
        segment in which an end of the other lands is split there. It fails on a shape that lies
        on a held layer.

The edits file, written by the patch stage, has lines 'cut NET INST PIN', 'tap NET INST PIN' (a pin
that joins a routed net) and 'new NET' (a net that the patch made).
"""

import argparse
import collections
import re
import sys

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


AREAS = {}


def fail(message):
    print(f"metal_wires: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- LEF


def read_lef(paths):
    """Layer widths, vias (layer -> rects in dbu around the origin, at 1000 dbu a micron) and pins."""
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().split("\n")
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[i].startswith(" "):
                name = words[1]
                j = i + 1
                while j < len(lines) and not lines[j].strip().startswith("END " + name):
                    w = lines[j].split()
                    if len(w) >= 2 and w[0] == "WIDTH" and name not in widths:
                        widths[name] = round(float(w[1]) * 1000)
                    if len(w) >= 2 and w[0] == "AREA" and name not in AREAS:
                        AREAS[name] = round(float(w[1]) * 1000 * 1000)
                    j += 1
                i = j
            elif len(words) >= 2 and words[0] == "VIA" and not lines[i].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                j = i + 1
                while j < len(lines) and lines[j].strip() != "END " + name:
                    w = lines[j].replace(";", " ").split()
                    if w and w[0] == "LAYER":
                        layer = w[1]
                    elif w and w[0] == "RECT":
                        x1, y1, x2, y2 = (round(float(v) * 1000) for v in w[1:5])
                        shapes.append((layer, (x1, y1, x2, y2)))
                    j += 1
                vias[name] = shapes
                i = j
            elif len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                size = None
                pins = {}
                j = i + 1
                while j < len(lines) and lines[j].strip() != "END " + name:
                    w = lines[j].replace(";", " ").split()
                    if w and w[0] == "SIZE":
                        size = (round(float(w[1]) * 1000), round(float(w[3]) * 1000))
                    elif w and w[0] == "PIN":
                        pin = w[1]
                        rects = []
                        layer = None
                        k = j + 1
                        while k < len(lines) and lines[k].strip() != "END " + pin:
                            v = lines[k].replace(";", " ").split()
                            if v and v[0] == "LAYER":
                                layer = v[1]
                            elif v and v[0] == "RECT":
                                x1, y1, x2, y2 = (round(float(t) * 1000) for t in v[1:5])
                                rects.append((layer, (x1, y1, x2, y2)))
                            elif v and v[0] == "POLYGON":
                                xs = [round(float(t) * 1000) for t in v[1::2]]
                                ys = [round(float(t) * 1000) for t in v[2::2]]
                                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                            k += 1
                        pins[pin] = rects
                        j = k
                    j += 1
                macros[name] = (size, pins)
                i = j
            i += 1
    return widths, vias, macros


def place(rect, origin, orient, size):
    """A macro's rect in the design's coordinates."""
    x1, y1, x2, y2 = rect
    px, py = origin
    w, h = size
    corners = [(x1, y1), (x2, y2)]
    out = []
    for x, y in corners:
        if orient == "N":
            out.append((px + x, py + y))
        elif orient == "S":
            out.append((px + w - x, py + h - y))
        elif orient == "FN":
            out.append((px + w - x, py + y))
        elif orient == "FS":
            out.append((px + x, py + h - y))
        elif orient == "W":
            out.append((px + h - y, py + x))
        elif orient == "E":
            out.append((px + y, py + w - x))
        elif orient == "FW":
            out.append((px + y, py + x))
        elif orient == "FE":
            out.append((px + h - y, py + w - x))
        else:
            fail(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = out
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ---------------------------------------------------------------- DEF


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.components = {}
        self.vias = {}
        self.nets = {}  # name -> (first line, last line)
        section = None
        i = 0
        while i < len(self.lines):
            line = self.lines[i]
            head = line.split()
            if head and head[0] in ("COMPONENTS", "NETS", "VIAS", "PINS", "SPECIALNETS") and line[0] != " ":
                section = head[0]
            elif head and head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
            elif section in ("COMPONENTS", "NETS", "VIAS") and head and head[0] == "-":
                j = i
                while not self.lines[j].rstrip().endswith(";"):
                    j += 1
                text = " ".join(self.lines[i:j + 1])
                if section == "COMPONENTS":
                    m = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if m:
                        self.components[m.group(1)] = (m.group(2), (int(m.group(3)), int(m.group(4))), m.group(5))
                elif section == "VIAS":
                    name = head[1]
                    shapes = []
                    for m in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        shapes.append((m.group(1), tuple(int(m.group(k)) for k in range(2, 6))))
                    if shapes:
                        self.vias[name] = shapes
                else:
                    self.nets[head[1]] = (i, j)
                i = j
            i += 1

    def net_text(self, name):
        if name not in self.nets:
            fail(f"net {name} is not in {self.path}")
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last + 1])


def split_net(text):
    """Header (name, pins, properties) and the routing pieces of a net entry."""
    body = text.rstrip()
    if not body.endswith(";"):
        fail("a net entry does not end in ';'")
    body = body[:-1]
    m = re.search(r"\+ ROUTED ", body)
    if not m:
        return body.rstrip(), []
    header = body[:m.start()].rstrip()
    routing = body[m.end():]
    tail = re.search(r"\s\+ (?!SHAPE|MASK)[A-Z]", routing)
    if tail:
        fail("a property after the routing of a net is not handled")
    pieces = [p.strip() for p in re.split(r"\sNEW\s", " " + routing) if p.strip()]
    return header, pieces


def net_pins(header):
    return re.findall(r"\( (\S+) (\S+) \)", header)


def piece_shapes(piece, widths, vias):
    """The rectangles of one routing piece, as (layer, rect) pairs."""
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    k = 1
    if layer not in widths:
        fail(f"unknown layer {layer} in '{piece}'")
    half = widths[layer] // 2
    shapes = []
    points = []
    last = None
    while k < len(words):
        word = words[k]
        if word == "(":
            end = words.index(")", k)
            values = words[k + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else half
            points.append((x, y, ext))
            last = (x, y)
            k = end + 1
        elif word == "RECT":
            end = words.index(")", k)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[k + 2:end])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            k = end + 1
        elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            fail(f"'{word}' in a patched net is not handled: '{piece}'")
        else:
            via = vias.get(word)
            if via is None:
                fail(f"unknown via {word} in '{piece}'")
            for via_layer, (x1, y1, x2, y2) in via:
                shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            k += 1
    for (ax, ay, aext), (bx, by, bext) in zip(points, points[1:]):
        if ay == by:
            shapes.append((layer, (min(ax, bx) - (aext if ax <= bx else bext), ay - half,
                                   max(ax, bx) + (bext if ax <= bx else aext), ay + half)))
        elif ax == bx:
            shapes.append((layer, (ax - half, min(ay, by) - (aext if ay <= by else bext),
                                   ax + half, max(ay, by) + (bext if ay <= by else aext))))
        else:
            fail(f"a diagonal segment: '{piece}'")
    return shapes


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def shapes_touch(sa, sb):
    return any(la == lb and touch(ra, rb) for la, ra in sa for lb, rb in sb)


def pin_shapes(design, macros, inst, pin):
    if inst == "PIN":
        fail(f"a port ({pin}) on a patched net is not handled")
    if inst not in design.components:
        fail(f"instance {inst} is not placed in {design.path}")
    master, origin, orient = design.components[inst]
    if master not in macros:
        fail(f"no LEF holds {master}")
    size, pins = macros[master]
    if pin not in pins:
        fail(f"{master} has no pin {pin}")
    return [(layer, place(rect, origin, orient, size)) for layer, rect in pins[pin]]


def read_edits(path):
    edits = {"cut": collections.defaultdict(list), "tap": collections.defaultdict(list), "new": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("cut", "tap") and len(words) == 4:
            edits[words[0]][words[1]].append((words[2], words[3]))
        elif words[0] == "new" and len(words) == 2:
            edits["new"].append(words[1])
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return edits


def layers_of(shapes):
    return {layer for layer, _ in shapes}


def piece_elements(piece, widths, vias):
    """The elements of one routing piece: ('seg', layer, a, b, ext_a, ext_b, explicit_a, explicit_b),
    ('via', name, point) and ('patch', layer, point, text)."""
    words = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    half = widths[layer] // 2
    elements = []
    points = []
    last = None
    k = 1
    while k < len(words):
        word = words[k]
        if word == "(":
            end = words.index(")", k)
            values = words[k + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            explicit = len(values) > 2
            points.append(((x, y), int(values[2]) if explicit else half, explicit))
            last = (x, y)
            k = end + 1
        elif word == "RECT":
            end = words.index(")", k)
            elements.append(("patch", layer, last, " ".join(words[k:end + 1])))
            k = end + 1
        else:
            elements.append(("via", word, last))
            via_layers = [l for l, _ in vias[word] if l.startswith("M")]
            layer = [l for l in via_layers if l != layer][0] if layer in via_layers and len(set(via_layers)) > 1 else layer
            half = widths[layer] // 2
            k += 1
    for (a, ea, xa), (b, eb, xb) in zip(points, points[1:]):
        if a != b:
            elements.append(("seg", words[0], a, b, ea, eb, xa, xb))
    if len(points) > 2:
        fail(f"a path of more than one segment is not handled: '{piece}'")
    return elements


def element_shapes(element, widths, vias):
    kind = element[0]
    if kind == "seg":
        _, layer, a, b, ea, eb, _, _ = element
        half = widths[layer] // 2
        (ax, ay), (bx, by) = sorted([a, b])
        e1, e2 = (ea, eb) if (ax, ay) == a else (eb, ea)
        if ay == by:
            return [(layer, (ax - e1, ay - half, bx + e2, ay + half))]
        if ax == bx:
            return [(layer, (ax - half, ay - e1, ax + half, by + e2))]
        fail("a diagonal segment")
    if kind == "via":
        _, name, (x, y) = element
        return [(l, (x + r[0], y + r[1], x + r[2], y + r[3])) for l, r in vias[name]]
    _, layer, (x, y), text = element
    values = [int(v) for v in text.replace("(", " ").replace(")", " ").split()[1:]]
    return [(layer, (x + values[0], y + values[1], x + values[2], y + values[3]))]


def via_metals(name, vias, order):
    metals = sorted({l for l, _ in vias[name] if l in order}, key=order.index)
    return metals[0], metals[-1]


def cut(args):
    widths, vias, macros = read_lef(args.lef)
    order = [l for l in widths if re.match(r"^M\d+$", l)]
    design = Def(args.def_in)
    vias = {**vias, **design.vias}
    edits = read_edits(args.edits)
    free = set(args.free_layers.split(","))
    replaced = {}
    removed_layers = collections.Counter()
    targets = []
    for net, pins in sorted(edits["cut"].items()):
        header, pieces = split_net(design.net_text(net))
        if "NONDEFAULTRULE" in header:
            fail(f"net {net} has a non-default rule, which is not handled")
        remaining = [pin for pin in net_pins(header) if pin not in edits["tap"].get(net, [])]
        for pin in pins:
            if pin in remaining:
                fail(f"net {net} still holds {pin[0]} {pin[1]}")
        cut_shapes = [s for inst, pin in pins for s in pin_shapes(design, macros, inst, pin)]
        terminals = [pin_shapes(design, macros, inst, pin) for inst, pin in remaining]
        elements = []  # (piece index, element)
        for index, piece in enumerate(pieces):
            for element in piece_elements(piece, widths, vias):
                elements.append((index, element))
        # Nodes on each layer: segment ends, via points, patch points
        nodes = collections.defaultdict(set)
        for _, e in elements:
            if e[0] == "seg":
                nodes[e[1]].update([e[2], e[3]])
            elif e[0] == "via":
                for metal in via_metals(e[1], vias, order):
                    nodes[metal].add(e[2])
            else:
                nodes[e[1]].add(e[2])
        # Edges: segments split at the nodes on them, and vias
        edges = []  # [element number, layers, node a, node b, shapes]
        for number, (_, e) in enumerate(elements):
            if e[0] == "seg":
                layer, a, b = e[1], e[2], e[3]
                inner = sorted({p for p in nodes[layer] if p != a and p != b and
                                min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and
                                min(a[1], b[1]) <= p[1] <= max(a[1], b[1]) and
                                (p[0] == a[0] == b[0] or p[1] == a[1] == b[1])})
                chain = sorted([a, b] + list(inner), key=lambda p: (abs(p[0] - a[0]) + abs(p[1] - a[1])))
                for p, q in zip(chain, chain[1:]):
                    edges.append([number, {layer}, (layer, p), (layer, q)])
            elif e[0] == "via":
                low, high = via_metals(e[1], vias, order)
                edges.append([number, {l for l, _ in vias[e[1]]}, (low, e[2]), (high, e[2])])
        shapes = [element_shapes(e, widths, vias) for _, e in elements]

        def is_terminal(node):
            layer, (x, y) = node
            for t in terminals:
                for l, r in t:
                    if l == layer and r[0] <= x <= r[2] and r[1] <= y <= r[3]:
                        return True
            return False

        alive = [True] * len(edges)
        terminal_nodes = set()
        for k, edge in enumerate(edges):
            for node in edge[2:4]:
                if is_terminal(node):
                    terminal_nodes.add(node)
            # A via whose lowest metal lies on a remaining pin joins it
            if elements[edge[0]][1][0] == "via" and any(shapes_touch(
                    [sh for sh in shapes[edge[0]] if sh[0] == edge[2][0]], t) for t in terminals):
                terminal_nodes.add(edge[2])
        # Edges onto a moved pin go
        for k, edge in enumerate(edges):
            element = elements[edge[0]][1]
            on_pin = [sh for sh in shapes[edge[0]] if sh[0] in {c[0] for c in cut_shapes}]
            if element[0] == "via":
                on_pin = [sh for sh in shapes[edge[0]] if sh[0] == edge[2][0]]
            if shapes_touch(on_pin, cut_shapes):
                if not edge[1] <= free:
                    fail(f"net {net}: '{pieces[elements[edge[0]][0]]}' touches a moved pin and lies on a held layer")
                alive[k] = False
        # Then dead ends on the free layers, until none is left
        changed = True
        while changed:
            changed = False
            degree = collections.Counter()
            for k, edge in enumerate(edges):
                if alive[k]:
                    degree[edge[2]] += 1
                    degree[edge[3]] += 1
            for k, edge in enumerate(edges):
                if not alive[k] or not edge[1] <= free:
                    continue
                for node in edge[2:4]:
                    if degree[node] == 1 and node not in terminal_nodes:
                        alive[k] = False
                        changed = True
                        break
        degree = collections.Counter()
        for k, edge in enumerate(edges):
            if alive[k]:
                degree[edge[2]] += 1
                degree[edge[3]] += 1
        # A via landing that loses the last wire on its layer gets a patch along the removed wire, so
        # that its metal keeps the layer's least area
        patches = []
        for node in sorted(degree):
            layer, (x, y) = node
            at = [k for k, edge in enumerate(edges) if node in edge[2:4]]
            segs = [k for k in at if elements[edges[k][0]][1][0] == "seg"]
            if not segs or any(alive[k] for k in segs) or not any(alive[k] for k in at):
                continue
            if layer not in AREAS:
                fail(f"no least area is known for {layer}")
            k = segs[0]
            other = edges[k][3] if edges[k][2] == node else edges[k][2]
            ox, oy = other[1]
            width = widths[layer]
            need = -(-AREAS[layer] // width) + 1
            span = abs(ox - x) + abs(oy - y) + width // 2
            landing = [r for kk in at if alive[kk] for l, r in shapes[edges[kk][0]] if l == layer]
            if ox > x:
                start = min(r[0] - x for r in landing)
            elif ox < x:
                start = min(x - r[2] for r in landing)
            elif oy > y:
                start = min(r[1] - y for r in landing)
            else:
                start = min(y - r[3] for r in landing)
            reach = start + need
            if reach > span:
                fail(f"net {net}: no room for the least area of {layer} at ({x} {y})")
            half = width // 2
            if ox > x:
                rect = (start, -half, reach, half)
            elif ox < x:
                rect = (-reach, -half, -start, half)
            elif oy > y:
                rect = (-half, start, half, reach)
            else:
                rect = (-half, -reach, half, -start)
            patches.append((layer, (x, y), rect))
        open_ends = sorted(node for node, n in degree.items() if n == 1 and node not in terminal_nodes)
        # Rebuild the pieces from what is left
        kept_text = []
        lost = collections.Counter()
        by_element = collections.defaultdict(list)
        for k, edge in enumerate(edges):
            by_element[edge[0]].append(k)
        by_piece = collections.defaultdict(list)
        for number, (index, _) in enumerate(elements):
            by_piece[index].append(number)
        kept_shapes = []
        for index, piece in enumerate(pieces):
            numbers = by_piece[index]
            parts = []
            whole = True
            for number in numbers:
                e = elements[number][1]
                if e[0] == "patch":
                    keep = degree[(e[1], e[2])] > 0
                    whole &= keep
                    if keep:
                        parts.append(f"{e[1]} ( {e[2][0]} {e[2][1]} ) {e[3]}")
                        kept_shapes.append(shapes[number])
                    else:
                        lost.update(l for l, _ in shapes[number])
                    continue
                ks = by_element[number]
                if all(alive[k] for k in ks):
                    kept_shapes.append(shapes[number])
                    if e[0] == "via":
                        parts.append(f"{via_metals(e[1], vias, order)[0]} ( {e[2][0]} {e[2][1]} ) {e[1]}")
                    else:
                        parts.append(seg_text(e[1], e[2], e[3], e[4] if e[6] else None, e[5] if e[7] else None))
                    continue
                whole = False
                if e[0] == "via":
                    lost.update(l for l, _ in shapes[number])
                    continue
                # Runs of the segment that stay
                run = []
                for k in ks + [None]:
                    if k is not None and alive[k]:
                        run.append(edges[k])
                        continue
                    if run:
                        a = run[0][2][1]
                        b = run[-1][3][1]
                        ea = e[4] if a == e[2] and e[6] else None
                        eb = e[5] if b == e[3] and e[7] else None
                        parts.append(seg_text(e[1], a, b, ea, eb))
                        kept_shapes.append(element_shapes(("seg", e[1], a, b, e[4] if a == e[2] else widths[e[1]] // 2,
                                                           e[5] if b == e[3] else widths[e[1]] // 2, False, False), widths, vias))
                        run = []
                    if k is not None:
                        edge = edges[k]
                        lost[e[1]] += 1
            if whole:
                kept_text.append(piece)
            else:
                kept_text.extend(parts)
        for layer, (x, y), rect in patches:
            kept_text.append(f"{layer} ( {x} {y} ) RECT ( {rect[0]} {rect[1]} {rect[2]} {rect[3]} )")
            kept_shapes.append([(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))])
            print(f"metal_wires: cut {net}: a patch of {layer} keeps the least area at ({x / 1000:.3f} {y / 1000:.3f})")
        for layer in lost:
            if layer not in free:
                fail(f"net {net}: the cut would remove shapes on held layer {layer}")
        # The remaining pins must still be joined by what is left, by shapes alone
        if any(shapes_touch(s, cut_shapes) for s in kept_shapes if s and s[0][0] in {c[0] for c in cut_shapes}
               and not any(layer.startswith("V") for layer, _ in s)):
            fail(f"net {net}: wire still touches a moved pin")
        if kept_shapes:
            reached = {0}
            frontier = [0]
            while frontier:
                k = frontier.pop()
                for j in range(len(kept_shapes)):
                    if j not in reached and shapes_touch(kept_shapes[k], kept_shapes[j]):
                        reached.add(j)
                        frontier.append(j)
            for (inst, pin), t in zip(remaining, terminals):
                if not any(shapes_touch(kept_shapes[k], t) for k in reached):
                    fail(f"net {net}: {inst} {pin} is no longer joined to the rest by the wire left")
            if len(reached) != len(kept_shapes):
                fail(f"net {net}: {len(kept_shapes) - len(reached)} wire pieces are left apart from the net")
        elif len(remaining) > 1:
            fail(f"net {net}: no wire is left for {len(remaining)} pins")
        removed_layers.update(lost)
        ends = ", ".join(f"{layer} ({x / 1000:.3f} {y / 1000:.3f})" for layer, (x, y) in open_ends)
        print(f"metal_wires: cut {net}: {', '.join(f'{layer} {n}' for layer, n in sorted(lost.items()))} "
              f"shapes removed, {len(remaining)} pins kept joined; open ends: {ends or 'none'}")
        for layer, (x, y) in open_ends:
            if layer not in free:
                fail(f"net {net}: an open end is left on held layer {layer}")
            if net not in edits["tap"]:
                fail(f"net {net}: an open end at ({x} {y}) on {layer} is left, and no branch can join it")
            targets.append((net, layer, x, y, "end"))
        text = header
        if kept_text:
            text += "\n      + ROUTED " + "\n      NEW ".join(kept_text)
        replaced[net] = text + " ;"
    write(design, replaced, args.out)
    print(f"metal_wires: cut {len(edits['cut'])} nets; shapes removed by layer: "
          f"{', '.join(f'{layer} {n}' for layer, n in sorted(removed_layers.items())) or 'none'}")
    # Where each branch joins: the open end that the cut left, or else the nearest node on a free
    # routing layer of the net's wire
    cut_design = Def(args.out)
    lines = []
    for net, pins in sorted(edits["tap"].items()):
        ends = [t for t in targets if t[0] == net]
        if len(ends) > 1:
            fail(f"net {net}: {len(ends)} open ends for one branch")
        pin = pin_shapes(design, macros, *pins[0])
        px = sum((r[0] + r[2]) / 2 for _, r in pin) / len(pin)
        py = sum((r[1] + r[3]) / 2 for _, r in pin) / len(pin)
        if ends:
            _, layer, x, y, _ = ends[0]
            how = "open end"
        else:
            _, net_pieces = split_net(cut_design.net_text(net))
            best = None
            for piece in net_pieces:
                for e in piece_elements(piece, widths, vias):
                    candidates = []
                    if e[0] == "seg" and e[1] in free and e[1] != "M1":
                        candidates = [(e[1], e[2]), (e[1], e[3])]
                    elif e[0] == "via":
                        candidates = [(l, e[2]) for l in via_metals(e[1], vias, order) if l in free and l != "M1"]
                    for layer, (x, y) in candidates:
                        distance = abs(x - px) + abs(y - py)
                        if best is None or distance < best[0]:
                            best = (distance, layer, x, y)
            if best is None:
                fail(f"net {net} has no node on a free routing layer to branch from")
            _, layer, x, y = best
            how = "nearest node"
        lines.append(f"target {net} {layer} {x} {y}")
        print(f"metal_wires: branch of {net} joins its wire at {layer} ({x / 1000:.3f} {y / 1000:.3f}), "
              f"the {how}, {(abs(x - px) + abs(y - py)) / 1000:.2f} um from the new pin")
    with open(args.targets, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def seg_text(layer, a, b, ea, eb):
    def point(p, ext, star):
        x = "*" if star == "x" else str(p[0])
        y = "*" if star == "y" else str(p[1])
        return f"( {x} {y}" + (f" {ext}" if ext is not None else "") + " )"
    star = "x" if a[0] == b[0] else "y"
    return f"{layer} {point(a, ea, None)} {point(b, eb, star)}"


def write(design, replaced, path):
    out = []
    skip = {}
    for name, (first, last) in design.nets.items():
        if name in replaced:
            skip[first] = (last, replaced[name])
    i = 0
    while i < len(design.lines):
        if i in skip:
            last, text = skip[i]
            out.append(text)
            i = last + 1
        else:
            out.append(design.lines[i])
            i += 1
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def element_text(e, vias, order):
    if e[0] == "seg":
        return seg_text(e[1], e[2], e[3], e[4] if e[6] else None, e[5] if e[7] else None)
    if e[0] == "via":
        return f"{via_metals(e[1], vias, order)[0]} ( {e[2][0]} {e[2][1]} ) {e[1]}"
    return f"{e[1]} ( {e[2][0]} {e[2][1]} ) {e[3]}"


def on_track(seg, point):
    """Whether a point lies strictly inside a segment, on its centre line."""
    _, layer, a, b = seg[:4]
    x, y = point
    if a[1] == b[1] == y:
        return min(a[0], b[0]) < x < max(a[0], b[0])
    if a[0] == b[0] == x:
        return min(a[1], b[1]) < y < max(a[1], b[1])
    return False


def split_seg(seg, points, widths):
    """A segment cut at points on it, its own ends keeping their extensions."""
    _, layer, a, b, ea, eb, xa, xb = seg
    inner = sorted(points, key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
    chain = [a] + inner + [b]
    half = widths[layer] // 2
    out = []
    for k, (p, q) in enumerate(zip(chain, chain[1:])):
        out.append(("seg", layer, p, q, ea if k == 0 else half, eb if k == len(chain) - 2 else half,
                    xa and k == 0, xb and k == len(chain) - 2))
    return out


def join(net, old_pieces, new_pieces, widths, vias, order, free):
    """The router's branch joined to the net's old wire the way the router joins wire: vias that are
    there already are dropped, wire along old wire is cut back to it, and where an end of one lands
    inside a segment of the other, that segment is split there."""
    old = [(k, e) for k, piece in enumerate(old_pieces) for e in piece_elements(piece, widths, vias)]
    new = [e for piece in new_pieces for e in piece_elements(piece, widths, vias)]
    old_vias = {(e[2], frozenset(l for l, _ in vias[e[1]] if l.startswith("V"))) for _, e in old if e[0] == "via"}
    kept = []
    for e in new:
        if e[0] == "via" and (e[2], frozenset(l for l, _ in vias[e[1]] if l.startswith("V"))) in old_vias:
            print(f"metal_wires: {net}: the via at ({e[2][0]} {e[2][1]}) is there already")
            continue
        kept.append(e)
    new = kept
    # Wire of the branch along a segment of the old wire is cut back to the old segment's end
    changed = True
    while changed:
        changed = False
        for i, e in enumerate(new):
            if e[0] != "seg":
                continue
            for _, o in old:
                if o[0] != "seg" or o[1] != e[1]:
                    continue
                horizontal = e[2][1] == e[3][1]
                if horizontal != (o[2][1] == o[3][1]):
                    continue
                axis = 0 if horizontal else 1
                if e[2][1 - axis] != o[2][1 - axis]:
                    continue
                lo, hi = sorted([e[2][axis], e[3][axis]])
                olo, ohi = sorted([o[2][axis], o[3][axis]])
                if min(hi, ohi) - max(lo, olo) <= 0:
                    continue
                pieces = []
                for a, b in ((lo, max(lo, olo)), (min(hi, ohi), hi)):
                    if b > a:
                        pa = (a, e[2][1]) if horizontal else (e[2][0], a)
                        pb = (b, e[2][1]) if horizontal else (e[2][0], b)
                        half = widths[e[1]] // 2
                        pieces.append(("seg", e[1], pa, pb, half, half, False, False))
                print(f"metal_wires: {net}: branch wire on {e[1]} along the old wire is cut back")
                new = new[:i] + pieces + new[i + 1:]
                changed = True
                break
            if changed:
                break
    # Ends that land inside segments
    def points_of(elements):
        points = collections.defaultdict(set)
        for e in elements:
            if e[0] == "seg":
                points[e[1]].update([e[2], e[3]])
            elif e[0] == "via":
                for metal in via_metals(e[1], vias, order):
                    points[metal].add(e[2])
        return points
    new_points = points_of(new)
    old_points = points_of([e for _, e in old])
    split_pieces = set()
    rebuilt_old = collections.defaultdict(list)
    for k, e in old:
        if e[0] == "seg":
            inside = [p for p in new_points[e[1]] if on_track(e, p)]
            if inside:
                if e[1] not in free:
                    fail(f"net {net}: the branch lands inside a segment on held layer {e[1]}")
                split_pieces.add(k)
                rebuilt_old[k].extend(split_seg(e, inside, widths))
                print(f"metal_wires: {net}: an old {e[1]} segment is split where the branch joins it")
                continue
        rebuilt_old[k].append(e)
    rebuilt_new = []
    for e in new:
        if e[0] == "seg":
            inside = [p for p in old_points[e[1]] | new_points[e[1]] if on_track(e, p)]
            if inside:
                rebuilt_new.extend(split_seg(e, inside, widths))
                continue
        rebuilt_new.append(e)
    out_old = []
    for k, piece in enumerate(old_pieces):
        if k in split_pieces:
            out_old.extend(element_text(e, vias, order) for e in rebuilt_old[k])
        else:
            out_old.append(piece)
    return out_old, [element_text(e, vias, order) for e in rebuilt_new]


def splice(args):
    widths, vias, macros = read_lef(args.lef)
    design = Def(args.def_in)
    routed = Def(args.routed)
    vias = {**vias, **design.vias, **routed.vias}
    edits = read_edits(args.edits)
    free = set(args.free_layers.split(","))
    targets = sorted(set(edits["tap"]) | set(edits["new"]))
    order = [l for l in widths if re.match(r"^M\d+$", l)]
    replaced = {}
    added = collections.Counter()
    for net in targets:
        _, new_pieces = split_net(routed.net_text(net))
        if not new_pieces:
            fail(f"net {net}: the router drew no wire")
        lengths = collections.Counter()
        for piece in new_pieces:
            shapes = piece_shapes(piece, widths, vias)
            if not layers_of(shapes) <= free:
                fail(f"net {net}: the router drew '{piece}' on a held layer")
            for layer, (x1, y1, x2, y2) in shapes:
                lengths[layer] += max(x2 - x1, y2 - y1)
        added.update(lengths)
        header, old_pieces = split_net(design.net_text(net))
        if net in edits["new"] and old_pieces:
            fail(f"new net {net} has wire in {design.path}")
        if net in edits["tap"] and not old_pieces:
            fail(f"net {net} that gets a branch has no wire in {design.path}")
        if old_pieces:
            old_pieces, new_pieces = join(net, old_pieces, new_pieces, widths, vias, order, free)
        # Every pin of the net must be joined by the shapes of the wire, old and new
        shapes = [piece_shapes(piece, widths, vias) for piece in old_pieces + new_pieces]
        terminals = [(pin, pin_shapes(design, macros, *pin)) for pin in net_pins(header)]
        reached = {0}
        frontier = [0]
        while frontier:
            k = frontier.pop()
            for j in range(len(shapes)):
                if j not in reached and shapes_touch(shapes[k], shapes[j]):
                    reached.add(j)
                    frontier.append(j)
        for (inst, pin), t in terminals:
            if not any(shapes_touch(shapes[k], t) for k in reached):
                fail(f"net {net}: {inst} {pin} is not joined to the rest of the net by its wire")
        if len(reached) != len(shapes):
            fail(f"net {net}: {len(shapes) - len(reached)} wire pieces are apart from the rest of the net")
        replaced[net] = header + "\n      + ROUTED " + "\n      NEW ".join(old_pieces + new_pieces) + " ;"
        print(f"metal_wires: {net}: {len(new_pieces)} pieces added "
              f"({', '.join(f'{layer} {n / 1000:.2f} um' for layer, n in sorted(lengths.items()))})")
    write(design, replaced, args.out)
    print(f"metal_wires: spliced the wire of {len(targets)} nets; shapes added by layer: "
          f"{', '.join(f'{layer} {n / 1000:.2f} um' for layer, n in sorted(added.items()))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("cut", "splice"))
    parser.add_argument("--def", dest="def_in", required=True, help="DEF of the patched netlist")
    parser.add_argument("--edits", required=True, help="edits file of the patch stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--routed", help="splice: DEF of the scratch layout that the router wired")
    parser.add_argument("--free-layers", default="M1,V1,M2,V2,M3", help="layers whose shapes may change")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--targets", help="cut: file of the point where each branch joins its net's wire")
    args = parser.parse_args()
    if args.step == "cut":
        if not args.targets:
            fail("cut needs --targets")
        cut(args)
    else:
        if not args.routed:
            fail("splice needs --routed")
        splice(args)


if __name__ == "__main__":
    main()
