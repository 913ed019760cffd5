#!/usr/bin/env python3
"""Static drop of the top's upper power grid"""

import argparse
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path

# Keep the vector library to four threads, because the solve gains nothing from more.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

GRID_LAYERS = ("M6", "M7", "M8", "M9")
RAILS = ("VDD", "VSS")
SOURCE_HALF = 1.0
TIE_OHMS = 1e-3
SUPPLY_PIN_LAYER = "M6"


class InputError(Exception):
    pass


def tcl_strings(text):
    """Quoted words of a Tcl list, with the backslash escapes resolved."""
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_signoff_script(path):
    text = Path(path).read_text()
    found = {}
    for key in ("volts", "ohms", "watts"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise InputError(f"{path} sets no ::so::{key}")
        found[key] = tcl_strings(match.group(1))
    if len(found["volts"]) != 1 or len(found["ohms"]) % 2 or len(found["watts"]) % 2:
        raise InputError(f"{path}: volts, ohms or watts list is malformed")
    try:
        volts = float(found["volts"][0])
        ohms = {name: float(value) for name, value in zip(found["ohms"][::2], found["ohms"][1::2])}
        watts = {name: float(value) for name, value in zip(found["watts"][::2], found["watts"][1::2])}
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    return volts, ohms, watts


def read_report(path):
    """Power of each partition master and the sign-off's drop per rail, where the report gives them."""
    report = json.loads(Path(path).read_text())
    masters = {}
    drops = {}
    for check in report.get("checks", {}).values():
        for note in check.get("notes", []):
            match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
            if match:
                masters[match.group(1)] = float(match.group(2)) * 1e-3
        for item in check.get("items", []):
            rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
            value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if rail and value:
                drops[rail.group(1)] = float(value.group(1))
    return masters, drops


def read_lef_blocks(paths):
    """M6 supply stripes of each block, in um from the block's origin."""
    blocks = {}
    for path in paths:
        text = Path(path).read_text()
        macros = list(re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S))
        if not macros:
            raise InputError(f"{path} holds no MACRO")
        for macro in macros:
            body = macro.group(2)
            if not re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                continue
            pins = {}
            for rail in RAILS:
                pin = re.search(rf"^\s*PIN {rail}\s*$(.*?)^\s*END {rail}\s*$", body, re.M | re.S)
                if not pin:
                    raise InputError(f"{path}: {macro.group(1)} has no pin {rail}")
                layer = None
                stripes = []
                for line in pin.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == SUPPLY_PIN_LAYER:
                        x1, y1, x2, y2 = (float(value) for value in words[1:5])
                        stripes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                if not stripes:
                    raise InputError(f"{path}: pin {rail} of {macro.group(1)} has no {SUPPLY_PIN_LAYER} shape")
                pins[rail] = stripes
            blocks[macro.group(1)] = pins
    if not blocks:
        raise InputError("no LEF holds a block")
    return blocks


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_via_definitions(section):
    """Cut layer, the two metal layers and the cut count of each via of the VIAS section."""
    vias = {}
    for entry in re.split(r";\s*\n", section):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            bottom, cut, top = layers.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        else:
            rects = re.findall(r"\+ RECT (\S+) \(", entry)
            cut_layers = sorted({layer for layer in rects if layer.startswith("V")})
            metal_layers = sorted({layer for layer in rects if not layer.startswith("V")}, key=lambda m: int(m[1:]))
            if len(cut_layers) != 1 or len(metal_layers) != 2:
                raise InputError(f"via {name.group(1)} has no single cut layer between two metals")
            cut = cut_layers[0]
            bottom, top = metal_layers
            cuts = rects.count(cut)
        vias[name.group(1)] = (bottom, cut, top, cuts)
    return vias


def read_special_net(section, rail, scale):
    """Wires and vias of one supply net as (layer, width, x1, y1, x2, y2) and (via, x, y)."""
    body = None
    for net in re.split(r"^\s*- ", section, flags=re.M):
        if net.split(" ", 1)[0] == rail:
            body = net
    if body is None:
        raise InputError(f"no special net {rail}")
    body = body.rsplit(";", 1)[0]
    wires = []
    vias = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
        statement = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+", " ", statement)
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2:
            raise InputError(f"{rail}: unparsed routing statement '{statement.strip()}'")
        layer, width = words[0], int(words[1])
        position = None
        index = 2
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = position[0] if values[0] == "*" else int(values[0])
                y = position[1] if values[1] == "*" else int(values[1])
                if position is not None:
                    wires.append((layer, width / scale, position[0] / scale, position[1] / scale, x / scale, y / scale))
                position = (x, y)
                index = end + 1
            elif position is not None and re.fullmatch(r"[A-Za-z_]\w*", words[index]):
                vias.append((words[index], position[0] / scale, position[1] / scale))
                index += 1
                if index < len(words) and re.fullmatch(r"F?[NSEW]", words[index]):
                    index += 1
            else:
                raise InputError(f"{rail}: unparsed routing statement '{statement.strip()}'")
    return wires, vias


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS")
    scale = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             def_section(text, "COMPONENTS", path), re.M):
        name, master, x, y, orientation = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orientation)
    vias = read_via_definitions(def_section(text, "VIAS", path))
    special = def_section(text, "SPECIALNETS", path)
    nets = {rail: read_special_net(special, rail, scale) for rail in RAILS}
    return components, vias, nets


class Grid:
    """Nodes on straps and stripes, joined by resistors."""

    def __init__(self):
        self.shapes = {layer: [] for layer in GRID_LAYERS}
        self.node_layer = []
        self.node_x = []
        self.node_y = []
        self.node_owner = []
        self.edges = []

    def add_shape(self, layer, x1, y1, x2, y2, width, owner):
        horizontal = y1 == y2
        if not horizontal and x1 != x2:
            raise InputError(f"{layer} shape from ({x1}, {y1}) to ({x2}, {y2}) is neither horizontal nor vertical")
        if horizontal:
            centre, low, high = y1, min(x1, x2), max(x1, x2)
        else:
            centre, low, high = x1, min(y1, y2), max(y1, y2)
        self.shapes[layer].append({"horizontal": horizontal, "centre": centre, "low": low, "high": high,
                                   "width": width, "owner": owner, "nodes": {}, "reach": {}})

    def freeze(self):
        """Index the shapes of each layer as arrays for the point search."""
        self.arrays = {}
        for layer, shapes in self.shapes.items():
            self.arrays[layer] = {key: np.array([shape[key] for shape in shapes], dtype=float)
                                  for key in ("horizontal", "centre", "low", "high", "width")}

    def shapes_at(self, layer, x, y, margin=0.0):
        array = self.arrays[layer]
        if array["centre"].size == 0:
            return []
        across = np.where(array["horizontal"] > 0, y, x)
        along = np.where(array["horizontal"] > 0, x, y)
        half = array["width"] / 2
        inside = ((np.abs(across - array["centre"]) <= half + margin + 1e-6)
                  & (along >= array["low"] - half - margin - 1e-6) & (along <= array["high"] + half + margin + 1e-6))
        return [int(index) for index in np.nonzero(inside)[0]]

    def node_on(self, layer, shape_index, x, y, reach=0.0):
        shape = self.shapes[layer][shape_index]
        along = min(max(x if shape["horizontal"] else y, shape["low"]), shape["high"])
        key = round(along * 1000)
        shape["reach"][key] = max(shape["reach"].get(key, 0.0), reach)
        if key not in shape["nodes"]:
            node = len(self.node_layer)
            shape["nodes"][key] = node
            self.node_layer.append(layer)
            self.node_x.append(along if shape["horizontal"] else shape["centre"])
            self.node_y.append(shape["centre"] if shape["horizontal"] else along)
            self.node_owner.append(shape["owner"])
        return shape["nodes"][key]

    def add_node(self, layer, x, y, owner):
        node = len(self.node_layer)
        self.node_layer.append(layer)
        self.node_x.append(x)
        self.node_y.append(y)
        self.node_owner.append(owner)
        return node

    def chain_shapes(self, ohms):
        """Join the nodes of each shape in order, each piece R = ohm per square x length / width."""
        # Shorten a piece by the reach of the via arrays and bump boxes at its ends. A bump box is
        # held at the supply over its whole length.
        for layer, shapes in self.shapes.items():
            for shape in shapes:
                keys = sorted(shape["nodes"])
                for first, second in zip(keys, keys[1:]):
                    length = max((second - first) / 1000 - shape["reach"][first] - shape["reach"][second], 1e-3)
                    self.edges.append((shape["nodes"][first], shape["nodes"][second],
                                       ohms[layer] * length / shape["width"]))


def build_grid(rail, components, via_definitions, wires, vias, blocks, ohms, sources, load_mode,
               partition_watts, cell_watts, supply, top_cells):
    grid = Grid()

    # Place the straps of the routed top
    for layer, width, x1, y1, x2, y2 in wires:
        if layer in GRID_LAYERS and (x1, y1) != (x2, y2):
            grid.add_shape(layer, x1, y1, x2, y2, width, None)

    # Place the partitions' supply stripes
    partitions = {}
    for name, (master, x, y, orientation) in components.items():
        if master not in blocks:
            continue
        if orientation != "N":
            raise InputError(f"{name} is placed {orientation}; only N is handled")
        partitions[name] = []
        for x1, y1, x2, y2 in blocks[master][rail]:
            partitions[name].append((SUPPLY_PIN_LAYER, len(grid.shapes[SUPPLY_PIN_LAYER])))
            grid.add_shape(SUPPLY_PIN_LAYER, x + x1, y + (y1 + y2) / 2, x + x2, y + (y1 + y2) / 2, y2 - y1, name)
    if not partitions:
        raise InputError("no component of the DEF is a block of the LEFs")
    grid.freeze()

    # Join the layers at each via of the grid
    counts = {}
    for name, x, y in vias:
        if name not in via_definitions:
            raise InputError(f"{rail}: via {name} at ({x}, {y}) is not defined in the DEF")
        bottom, cut, top, cuts = via_definitions[name]
        if bottom not in GRID_LAYERS or top not in GRID_LAYERS:
            continue
        if cut not in ohms:
            raise InputError(f"the sign-off gives no resistance for {cut}")
        lower = grid.shapes_at(bottom, x, y)
        upper = grid.shapes_at(top, x, y)
        if not lower or not upper:
            raise InputError(f"{rail}: {name} at ({x:.3f}, {y:.3f}) lands on no {bottom if not lower else top} shape")
        # Where two straps overlap at a via array, count the covered length with both metals in parallel
        share = {bottom: ohms[bottom] / (ohms[bottom] + ohms[top]), top: ohms[top] / (ohms[bottom] + ohms[top])}
        lower_node = grid.node_on(bottom, lower[0], x, y, share[bottom] * grid.shapes[top][upper[0]]["width"] / 2)
        upper_node = grid.node_on(top, upper[0], x, y, share[top] * grid.shapes[bottom][lower[0]]["width"] / 2)
        grid.edges.append((lower_node, upper_node, ohms[cut] / cuts))
        counts[cut] = counts.get(cut, 0) + 1
    print(f"grid_drop: {rail}: vias " + ", ".join(f"{cut} {count}" for cut, count in sorted(counts.items())))

    # Attach the bump points to the M9 straps under them
    fixed = []
    for layer, x, y in sources:
        if layer not in GRID_LAYERS:
            raise InputError(f"{rail}: bump point on {layer} at ({x}, {y}) is not on the modelled grid")
        found = grid.shapes_at(layer, x, y, SOURCE_HALF)
        if not found:
            raise InputError(f"{rail}: bump point ({x}, {y}) touches no {layer} strap of {rail}")
        fixed.append(grid.node_on(layer, found[0], x, y, SOURCE_HALF))

    # Place the partitions' loads
    loads = {}
    if load_mode == "centre":
        # Tie every stripe's midpoint to one node, which is how the sign-off solver attaches a block's pins.
        for name, stripes in partitions.items():
            midpoints = []
            for layer, index in stripes:
                shape = grid.shapes[layer][index]
                middle = (shape["low"] + shape["high"]) / 2
                midpoints.append((grid.node_on(layer, index, middle, shape["centre"]), middle, shape["centre"]))
            centre = grid.add_node("pin", np.mean([m[1] for m in midpoints]), np.mean([m[2] for m in midpoints]), name)
            for node, _, _ in midpoints:
                grid.edges.append((centre, node, TIE_OHMS))
            loads[centre] = loads.get(centre, 0.0) + partition_watts[name] / supply
    else:
        for name, stripes in partitions.items():
            total_length = sum(grid.shapes[layer][index]["high"] - grid.shapes[layer][index]["low"]
                               for layer, index in stripes)
            current = partition_watts[name] / supply
            for layer, index in stripes:
                shape = grid.shapes[layer][index]
                keys = sorted(shape["nodes"])
                if not keys:
                    raise InputError(f"{rail}: stripe of {name} at y {shape['centre']:.3f} has no via to M7")
                positions = np.array(keys) / 1000
                bounds = np.concatenate(([shape["low"]], (positions[1:] + positions[:-1]) / 2, [shape["high"]]))
                for key, share in zip(keys, np.diff(bounds)):
                    node = shape["nodes"][key]
                    loads[node] = loads.get(node, 0.0) + current * share / total_length

    # Put the top's own cells on the nearest M7 node
    cell_current = 0.0
    if top_cells == "nearest" and cell_watts:
        strap_nodes = [(shape["centre"], np.array(sorted(shape["nodes"])) / 1000,
                        np.array([shape["nodes"][key] for key in sorted(shape["nodes"])]))
                       for shape in grid.shapes["M7"] if shape["nodes"] and not shape["horizontal"]]
        if not strap_nodes:
            raise InputError(f"{rail}: no vertical M7 strap carries a node")
        strap_nodes.sort(key=lambda strap: strap[0])
        strap_x = np.array([strap[0] for strap in strap_nodes])
        for name, watts in cell_watts.items():
            _, x, y, _ = components[name]
            strap = int(np.argmin(np.abs(strap_x - x)))
            _, positions, nodes = strap_nodes[strap]
            node = int(nodes[np.argmin(np.abs(positions - y))])
            loads[node] = loads.get(node, 0.0) + watts / supply
            cell_current += watts / supply

    grid.chain_shapes(ohms)
    return grid, fixed, loads, partitions, cell_current


class Csr:
    def __init__(self, size, rows, columns, values):
        order = np.lexsort((columns, rows))
        rows, columns, values = rows[order], columns[order], values[order]
        key = rows * size + columns
        first = np.concatenate(([True], key[1:] != key[:-1]))
        groups = np.cumsum(first) - 1
        self.values = np.bincount(groups, weights=values)
        self.columns = columns[first]
        row_of = rows[first]
        self.pointer = np.concatenate(([0], np.cumsum(np.bincount(row_of, minlength=size))))
        self.diagonal = np.zeros(size)
        on_diagonal = row_of == self.columns
        self.diagonal[row_of[on_diagonal]] = self.values[on_diagonal]

    def multiply(self, vector):
        return np.add.reduceat(self.values * vector[self.columns], self.pointer[:-1])


def conjugate_gradient(matrix, rhs, tolerance, limit):
    """Jacobi-preconditioned CG, returning the solution, iterations and relative residual."""
    # The residual is updated by recurrence and drifts from b - Ax. So the loop runs to a tenth of the
    # tolerance, measures the residual afresh and restarts from there while it is still too large.
    inverse = 1.0 / matrix.diagonal
    scale = np.linalg.norm(rhs)
    solution = np.zeros_like(rhs)
    residual = rhs.copy()
    iteration = 0
    while iteration < limit:
        scaled = inverse * residual
        direction = scaled.copy()
        product = residual @ scaled
        while iteration < limit:
            iteration += 1
            applied = matrix.multiply(direction)
            step = product / (direction @ applied)
            solution += step * direction
            residual -= step * applied
            if np.linalg.norm(residual) <= 0.1 * tolerance * scale:
                break
            scaled = inverse * residual
            following = residual @ scaled
            direction = scaled + (following / product) * direction
            product = following
        residual = rhs - matrix.multiply(solution)
        if not np.linalg.norm(residual) > tolerance * scale:
            break
    return solution, iteration, np.linalg.norm(residual) / scale


def reachable(size, first, second, fixed):
    """Nodes joined to a bump point through the resistors."""
    neighbours = [[] for _ in range(size)]
    for a, b in zip(first.tolist(), second.tolist()):
        neighbours[a].append(b)
        neighbours[b].append(a)
    seen = np.zeros(size, dtype=bool)
    stack = list(set(fixed))
    seen[stack] = True
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if not seen[other]:
                seen[other] = True
                stack.append(other)
    return seen


def solve(grid, fixed, loads, tolerance):
    size = len(grid.node_layer)
    first = np.array([edge[0] for edge in grid.edges])
    second = np.array([edge[1] for edge in grid.edges])
    ohms = np.array([edge[2] for edge in grid.edges])
    if np.any(ohms <= 0):
        raise InputError("a resistor of zero or negative value")
    conductance = 1.0 / ohms

    # Drop nodes that no bump point reaches, and fail where one of them draws current
    connected = reachable(size, first, second, fixed)
    stranded = [node for node in loads if not connected[node] and loads[node] > 0]
    if stranded:
        node = stranded[0]
        raise InputError(f"{len(stranded)} loaded nodes reach no bump point, the first "
                         f"{grid.node_owner[node] or grid.node_layer[node]} at "
                         f"({grid.node_x[node]:.3f}, {grid.node_y[node]:.3f})")
    if not connected.all():
        print(f"grid_drop: note: {int((~connected).sum())} unloaded nodes reach no bump point and are left out")

    # Number the free nodes, with every bump point held at zero drop
    free = connected.copy()
    free[list(set(fixed))] = False
    number = -np.ones(size, dtype=int)
    number[free] = np.arange(int(free.sum()))
    count = int(free.sum())
    rows, columns, values = [], [], []
    for a, b in ((first, second), (second, first)):
        keep = free[a]
        rows += [number[a[keep]], number[a[keep]]]
        columns += [number[a[keep]], number[b[keep]]]
        values += [conductance[keep], np.where(free[b[keep]], -conductance[keep], 0.0)]
    rows, columns, values = np.concatenate(rows), np.concatenate(columns), np.concatenate(values)
    inner = columns >= 0
    matrix = Csr(count, rows[inner], columns[inner], values[inner])
    rhs = np.zeros(count)
    for node, current in loads.items():
        if free[node]:
            rhs[number[node]] += current

    solution, iterations, residual = conjugate_gradient(matrix, rhs, tolerance, max(20 * count, 1000))
    drop = np.zeros(size)
    drop[free] = solution

    # Check the current balance at the bump points
    held = ~free & connected
    delivered = np.sum(np.where(held[first] & free[second], conductance * drop[second], 0.0)) \
        + np.sum(np.where(held[second] & free[first], conductance * drop[first], 0.0))
    return drop, iterations, residual, delivered, count


def describe(grid, node):
    owner = grid.node_owner[node]
    layer = grid.node_layer[node]
    place = f"({grid.node_x[node]:.3f}, {grid.node_y[node]:.3f})"
    if owner and layer == "pin":
        return f"{owner} {place}"
    if owner:
        return f"{owner} {layer} pin {place}"
    return f"{layer} {place}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top DEF")
    parser.add_argument("--lef", action="append", required=True, help="a partition abstract")
    parser.add_argument("--power", required=True, help="the bump points (signoff/NAME.power.toml)")
    parser.add_argument("--signoff-ir", required=True, help="the sign-off's ir folder, for RAIL.tcl")
    parser.add_argument("--report", help="the sign-off's report.json")
    parser.add_argument("--rail", action="append", choices=RAILS)
    parser.add_argument("--load", choices=("spread", "centre"), default="spread")
    parser.add_argument("--top-cells", choices=("nearest", "omit"), default="nearest")
    parser.add_argument("--limit", type=float, default=2.0, help="drop in percent of the supply")
    parser.add_argument("--calibrate", type=float, metavar="PERCENT",
                        help="judge against the report's drop, at most PERCENT apart, instead of the limit")
    parser.add_argument("--tolerance", type=float, default=1e-8, help="relative residual of the solve")
    parser.add_argument("--json", help="write the worst drop of each rail, in percent, to this file")
    args = parser.parse_args()
    rails = args.rail or list(RAILS)

    verdicts = []
    worst_drops = {}
    try:
        if args.calibrate is not None and not args.report:
            raise InputError("--calibrate needs --report")
        started = time.monotonic()
        components, via_definitions, nets = read_def(args.def_path)
        blocks = read_lef_blocks(args.lef)
        power = tomllib.loads(Path(args.power).read_text())
        masters, signoff_drops = read_report(args.report) if args.report else ({}, {})
        print(f"grid_drop: read {args.def_path}, {len(components)} components, in {time.monotonic() - started:.1f} s")

        for rail in rails:
            started = time.monotonic()
            supply, ohms, watts = read_signoff_script(Path(args.signoff_ir) / f"{rail}.tcl")
            for layer in GRID_LAYERS:
                if layer not in ohms:
                    raise InputError(f"the sign-off gives no resistance for {layer}")
            sources = power.get("power", {}).get("sources", {}).get(rail)
            if not sources:
                raise InputError(f"{args.power} lists no sources.{rail}")
            try:
                sources = [(str(layer), float(x), float(y)) for layer, x, y in sources]
            except (TypeError, ValueError):
                raise InputError(f"{args.power}: a point of sources.{rail} is not [layer, x, y]")

            # Take each partition's power from the report, else from the sign-off's list
            partition_watts = {}
            origin = "report" if masters else "sign-off list"
            for name, (master, _, _, _) in components.items():
                if master not in blocks:
                    continue
                if master in masters:
                    partition_watts[name] = masters[master]
                elif name in watts:
                    partition_watts[name] = watts[name]
                else:
                    raise InputError(f"no power for {name} ({master})")
            unknown = [name for name in watts if name not in components]
            if unknown:
                raise InputError(f"{len(unknown)} instances of the power list are not in the DEF, "
                                 f"the first {unknown[0]}")
            cell_watts = {name: value for name, value in watts.items() if name not in partition_watts}
            if args.top_cells == "omit":
                print(f"grid_drop: {rail}: note: the top's own cells ({sum(cell_watts.values()) * 1e3:.2f} mW) "
                      "are left out")

            wires, vias = nets[rail]
            grid, fixed, loads, partitions, cell_current = build_grid(
                rail, components, via_definitions, wires, vias, blocks, ohms, sources, args.load,
                partition_watts, cell_watts, supply, args.top_cells)
            for name in sorted(partitions):
                print(f"grid_drop: {rail}: {name} {partition_watts[name] * 1e3:.2f} mW ({origin}), "
                      f"{len(partitions[name])} stripes")
            if args.top_cells == "nearest":
                print(f"grid_drop: {rail}: top cells {cell_current * 1e3:.2f} mA on the nearest M7 nodes")

            drop, iterations, residual, delivered, count = solve(grid, fixed, loads, args.tolerance)
            total = sum(loads.values())
            print(f"grid_drop: {rail}: {count} nodes, {len(grid.edges)} resistors, {len(set(fixed))} bump nodes, "
                  f"{args.load} load {total * 1e3:.2f} mA")
            if not (residual <= args.tolerance and np.all(np.isfinite(drop))):
                raise InputError(f"{rail}: the solve stopped at relative residual {residual:.2e} "
                                 f"after {iterations} iterations")
            if abs(delivered - total) > 1e-6 * total:
                raise InputError(f"{rail}: the bumps deliver {delivered * 1e3:.4f} mA of {total * 1e3:.4f} mA")
            print(f"grid_drop: {rail}: converged in {iterations} iterations to relative residual {residual:.1e}, "
                  f"bumps deliver {delivered * 1e3:.2f} mA, {time.monotonic() - started:.1f} s")

            # Report the worst node of each layer and of each partition
            layers = np.array(grid.node_layer)
            owners = np.array([owner or "" for owner in grid.node_owner])
            for layer in GRID_LAYERS:
                members = np.nonzero(layers == layer)[0]
                if members.size:
                    worst = int(members[np.argmax(drop[members])])
                    print(f"grid_drop: {rail}: worst on {layer} {drop[worst] * 1e3:6.2f} mV at {describe(grid, worst)}")
            for name in sorted(partitions):
                members = np.nonzero(owners == name)[0]
                worst = int(members[np.argmax(drop[members])])
                print(f"grid_drop: {rail}: {name:9s} {drop[worst] * 1e3:6.2f} mV ({drop[worst] / supply * 100:.2f} %) "
                      f"at {describe(grid, worst)}")

            worst = int(np.argmax(drop))
            percent = drop[worst] / supply * 100
            figure = f"{percent:.2f} % ({drop[worst] * 1e3:.2f} mV) at {describe(grid, worst)}, {args.load} load"
            if args.calibrate is not None:
                if rail not in signoff_drops:
                    raise InputError(f"{args.report} gives no drop for {rail}")
                apart = (percent - signoff_drops[rail]) / signoff_drops[rail] * 100
                verdict = "PASS" if abs(apart) <= args.calibrate else "FAIL"
                print(f"grid_drop: {rail}: {verdict}: {figure}, {apart:+.1f} % from the sign-off's "
                      f"{signoff_drops[rail]:.2f} % (at most {args.calibrate:g} % apart)")
            else:
                verdict = "PASS" if percent <= args.limit else "FAIL"
                print(f"grid_drop: {rail}: {verdict}: {figure} (at most {args.limit:g} %)")
            verdicts.append(verdict)
            worst_drops[rail] = round(float(percent), 4)
        if args.json:
            Path(args.json).parent.mkdir(parents=True, exist_ok=True)
            Path(args.json).write_text(json.dumps({"load": args.load, "drop_pct": worst_drops}, indent=2) + "\n")
    except (OSError, InputError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"grid_drop: FAIL: {error}")
        return 1
    except (ValueError, KeyError, IndexError) as error:
        print(f"grid_drop: FAIL: unparsed input ({type(error).__name__}: {error})")
        return 1
    return 0 if verdicts and all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
