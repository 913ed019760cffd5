#!/usr/bin/env python3
# Mask changes between two GDS files

import argparse
import collections
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every layer that is not a metal or a via counts as base, so that a change on a marker or text layer fails too
METAL_LAYER = re.compile(r"^[MV][0-9]+\b")
INSTANCE_NAME_PROPERTY = 1

# Layouts shared with the worker processes, which fork after both are read
OLD = None
NEW = None
WORKER_THREADS = 1


def log(message):
    print(f"mask_changes: {message}", flush=True)


def default_tech():
    flow_home = os.environ.get("FLOW_HOME")
    if flow_home:
        return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    pdk_root = os.environ.get("PDK_ROOT")
    if pdk_root:
        return os.path.join(pdk_root, "asap7", "klayout", "asap7.lyt")
    return None


def kit_layer_names(tech_path):
    technology = ElementTree.parse(tech_path).getroot()
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise ValueError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    names = {}

    # Read the layer properties, named as "19 / 0 M1 drawing" or "M1 drawing - 19/0"
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = re.match(r"\s*([0-9]+)/([0-9]+)", node.findtext("source") or "")
        words = [word for word in (node.findtext("name") or "").split() if not re.fullmatch(r"[0-9/-]+", word)]
        if source and words:
            names.setdefault((int(source.group(1)), int(source.group(2))), " ".join(words))

    # Fill gaps from the DEF reader's layer map, which names the die area among others
    for mapping in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*([0-9]+)/([0-9]+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    # Collect the layers that the DEF reader creates by name only, without a number
    unnumbered = set()
    for tag in ("region-layer", "placement-blockage-layer", "cell-outline-layer"):
        for node in technology.iter(tag):
            if node.text:
                unnumbered.add(node.text.strip())
    return names, unnumbered, properties_path


def layer_class(name):
    return "metal" if METAL_LAYER.match(name) else "base"


def read_layout(path, label):
    log(f"reading {label} {path}")
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    log(f"read {label} in {time.time() - start:.1f} s: top cell {tops[0].name}, {layout.cells()} cells, "
        f"{layout.layers()} layers")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def placements(layout):
    counts = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts.get(cell_index, 0) * instance.size()
    return counts


def flat_shape_count(layout, counts, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return 0
    return sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in counts.items())


def layer_region(layout, key, store, shape_flags):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = shape_flags
    return db.Region(iterator, store)


def compare_layer(key):
    start = time.time()

    # XOR the polygons, boxes and paths
    store = db.DeepShapeStore()
    store.threads = WORKER_THREADS
    flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    difference = layer_region(OLD, key, store, flags) ^ layer_region(NEW, key, store, flags)
    area = difference.area() * OLD.dbu * OLD.dbu
    shapes = difference.count()

    # Compare texts as small boxes that carry their string, so that a renamed label differs too
    text_store = db.DeepShapeStore()
    text_store.threads = WORKER_THREADS
    text_store.text_enlargement = 1
    text_store.text_property_name = "text"
    old_texts = layer_region(OLD, key, text_store, db.Shapes.STexts)
    new_texts = layer_region(NEW, key, text_store, db.Shapes.STexts)
    same_text = db.PropertyConstraint.SamePropertiesConstraint
    texts = old_texts.not_(new_texts, same_text).count() + new_texts.not_(old_texts, same_text).count()
    return key, area, shapes, texts, time.time() - start


def base_cells(layout, base_keys):
    indexes = [index for key, index in layer_keys(layout).items() if key in base_keys]
    return {cell.name for cell in layout.each_cell()
            if any(not cell.bbox_per_layer(index).empty() for index in indexes)}


def placement(instance):
    text = str(instance.dcplx_trans if instance.is_complex() else instance.dtrans)
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return text


def cell_instances(layout, cell_name, base):
    cells = collections.Counter()
    names = {}
    vias = collections.Counter()
    cell = layout.cell(cell_name)
    if cell is None:
        return cells, names, vias
    for instance in cell.each_inst():
        key = (instance.cell.name, placement(instance))
        if key[0] not in base:
            vias[key] += 1
            continue
        cells[key] += 1
        name = instance.property(INSTANCE_NAME_PROPERTY) if instance.prop_id else None
        if name is not None:
            names[str(name)] = key
    return cells, names, vias


def parent_cells(layout):
    return {cell.name for cell in layout.each_cell() if cell.child_cells() > 0}


def describe_instance_changes(old_cells, old_names, new_cells, new_names):
    removed = old_cells - new_cells
    added = new_cells - old_cells
    explained_removed = collections.Counter()
    explained_added = collections.Counter()
    changes = []

    # Pair named instances first, so that a move reads as one change
    for name in sorted(set(old_names) | set(new_names)):
        old_key = old_names.get(name)
        new_key = new_names.get(name)
        if old_key == new_key:
            continue
        if old_key in removed and new_key in added:
            if old_key[0] == new_key[0]:
                changes.append(f"{name} ({old_key[0]}) moved from {old_key[1]} to {new_key[1]}")
            else:
                changes.append(f"{name} changed from {old_key[0]} at {old_key[1]} to {new_key[0]} at {new_key[1]}")
        elif new_key is None and old_key in removed:
            changes.append(f"{name} ({old_key[0]}) removed from {old_key[1]}")
        elif old_key is None and new_key in added:
            changes.append(f"{name} ({new_key[0]}) added at {new_key[1]}")
        else:
            continue
        if old_key is not None:
            explained_removed[old_key] += 1
        if new_key is not None:
            explained_added[new_key] += 1

    # List the rest by cell and placement
    changes += [f"{cell} removed from {where}" for cell, where in sorted(removed - explained_removed)]
    changes += [f"{cell} added at {where}" for cell, where in sorted(added - explained_added)]
    return sum(removed.values()), sum(added.values()), changes


def write_csv(path, rows, old_path, new_path):
    with open(path, "w", newline="") as output:
        output.write(f"# generated by scripts/mask_changes.py from {old_path} and {new_path}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["layer", "number", "class", "changed", "xor_area_um2", "xor_shapes", "texts_changed"])
        for row in rows:
            writer.writerow([row["name"], row["number"], row["class"], row["changed"],
                             f"{row['area']:.6f}", row["shapes"], row["texts"]])


def rst_table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule]) + "\n"


def write_rst(path, rows, summary, old_path, new_path):
    layer_header = ["Layer", "Number", "Class", "Changed", "XOR area (um2)", "XOR shapes", "Texts changed"]
    layer_lines = [[row["name"], row["number"], row["class"], row["changed"], f"{row['area']:.6f}",
                    str(row["shapes"]), str(row["texts"])] for row in rows]
    instance_header = ["Cell", "Old cells", "New cells", "Removed", "Added", "Vias removed", "Vias added"]
    with open(path, "w") as output:
        output.write(f".. Generated by scripts/mask_changes.py from {old_path} and {new_path}.\n\n")
        output.write(rst_table(layer_header, layer_lines))
        output.write("\n")
        output.write(rst_table(instance_header, summary))


def parse_layer_names(values, unnumbered):
    names = {}
    for value in values:
        match = re.fullmatch(r"([0-9]+)/([0-9]+)=([\w.]+)", value)
        if not match:
            raise ValueError(f"--name {value}: expected LAYER/DATATYPE=NAME")
        if match.group(3) not in unnumbered:
            raise ValueError(f"--name {value}: {match.group(3)} is not a layer that the tech file "
                             f"names without a number ({', '.join(sorted(unnumbered))})")
        key = (int(match.group(1)), int(match.group(2)))
        names[key] = f"{names[key]}+{match.group(3)}" if key in names else match.group(3)
    return names


def main():
    global OLD, NEW, WORKER_THREADS

    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer for the mask shop.")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--tech", default=default_tech(),
                        help="KLayout technology file whose layer properties name the layers "
                             "(default $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt)")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="number of a layer that the tech file names without a number, such as the "
                             "DEF reader's REGIONS (repeat it for several names on one number)")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, one layer each at a time")
    parser.add_argument("--csv", help="CSV table to write")
    parser.add_argument("--rst", help="reStructuredText table to write")
    args = parser.parse_args()
    failures = []

    # Read the kit's layer names
    if not args.tech:
        log("FAIL: cannot name layers: neither FLOW_HOME nor PDK_ROOT is set and no --tech is given")
        return 1
    try:
        kit_names, unnumbered, properties_path = kit_layer_names(args.tech)
        kit_names.update(parse_layer_names(args.name, unnumbered))
    except (OSError, ElementTree.ParseError, ValueError) as error:
        log(f"FAIL: cannot name layers: {error}")
        return 1
    log(f"{len(kit_names)} layer names from {properties_path} and {args.tech}")

    # Read both layouts
    try:
        OLD = read_layout(args.old, "old")
        NEW = read_layout(args.new, "new")
    except (RuntimeError, ValueError, OSError) as error:
        log(f"FAIL: cannot read a layout: {error}")
        return 1
    if abs(OLD.dbu - NEW.dbu) > 1e-12:
        log(f"FAIL: database units differ: {OLD.dbu} um against {NEW.dbu} um")
        return 1

    # Compare the top cells
    old_top = OLD.top_cell()
    new_top = NEW.top_cell()
    if old_top.name != new_top.name:
        failures.append(f"top cell names differ: {old_top.name} against {new_top.name}")
    if old_top.dbbox() != new_top.dbbox():
        failures.append(f"top cell bounding boxes differ: {old_top.dbbox()} against {new_top.dbbox()}")

    # Name and class every layer in either file
    old_keys = layer_keys(OLD)
    new_keys = layer_keys(NEW)
    keys = sorted(set(old_keys) | set(new_keys))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in kit_names]
    if unnamed:
        failures.append(f"layers without a name in the kit: {', '.join(unnamed)}")
    names = {key: kit_names.get(key, "unnamed") for key in keys}
    classes = {key: layer_class(names[key]) if key in kit_names else "base" for key in keys}
    base_keys = {key for key in keys if classes[key] == "base"}
    log(f"{len(keys)} layers, {len(base_keys)} base and {len(keys) - len(base_keys)} metal/via")

    # Compare the instances of every cell that places others, apart from the router's vias
    log("comparing instances")
    old_base = base_cells(OLD, base_keys)
    new_base = base_cells(NEW, base_keys)
    parents = [old_top.name] + sorted((parent_cells(OLD) | parent_cells(NEW)) - {old_top.name})
    summary = []
    for parent in parents:
        old_cells, old_names, old_vias = cell_instances(OLD, parent, old_base)
        new_cells, new_names, new_vias = cell_instances(NEW, parent, new_base)
        removed, added, changes = describe_instance_changes(old_cells, old_names, new_cells, new_names)
        via_removed = sum((old_vias - new_vias).values())
        via_added = sum((new_vias - old_vias).values())
        where = "top cell" if parent == old_top.name else f"cell {parent}"
        log(f"{where}: {sum(old_cells.values())} old and {sum(new_cells.values())} new cell instances, "
            f"{removed} removed, {added} added; via instances {via_removed} removed, {via_added} added")
        summary.append([parent, str(sum(old_cells.values())), str(sum(new_cells.values())), str(removed),
                        str(added), str(via_removed), str(via_added)])
        if changes:
            shown = "; ".join(changes[:3]) + (f"; and {len(changes) - 3} more" if len(changes) > 3 else "")
            failures.append(f"{where} instances differ: {removed} removed, {added} added: {shown}")

    # Compare layer by layer, largest first
    counts = placements(NEW)
    keys_by_size = sorted(keys, key=lambda key: -flat_shape_count(NEW, counts, key))
    workers = max(1, min(args.threads, len(keys)))
    WORKER_THREADS = max(1, args.threads // workers)
    log(f"comparing {len(keys)} layers in {workers} processes")
    start = time.time()
    results = {}
    try:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            for key, area, shapes, texts, seconds in pool.imap_unordered(compare_layer, keys_by_size):
                results[key] = (area, shapes, texts)
                changed = "changed" if shapes or texts else "same"
                log(f"[{len(results)}/{len(keys)}] {names[key]} {key[0]}/{key[1]} {classes[key]} {changed}: "
                    f"{area:.6f} um2, {shapes} shapes, {texts} texts ({seconds:.1f} s)")
    except Exception as error:
        log(f"FAIL: layer comparison stopped: {error}")
        return 1
    log(f"compared {len(keys)} layers in {time.time() - start:.1f} s")

    # Print and write the table
    rows = []
    for key in keys:
        area, shapes, texts = results[key]
        rows.append({"name": names[key], "number": f"{key[0]}/{key[1]}", "class": classes[key],
                     "changed": "yes" if shapes or texts else "no", "area": area, "shapes": shapes, "texts": texts})
    width = max(len(row["name"]) for row in rows)
    print(f"{'layer':<{width}}  number   class  changed  xor_area_um2  xor_shapes  texts")
    for row in rows:
        print(f"{row['name']:<{width}}  {row['number']:<7}  {row['class']:<5}  {row['changed']:<7}  "
              f"{row['area']:12.6f}  {row['shapes']:10d}  {row['texts']:5d}")
    if args.csv:
        write_csv(args.csv, rows, args.old, args.new)
        log(f"wrote {args.csv}")
    if args.rst:
        write_rst(args.rst, rows, summary, args.old, args.new)
        log(f"wrote {args.rst}")

    # Give the verdict
    changed = [row for row in rows if row["changed"] == "yes"]
    base_changed = [f"{row['name']} ({row['number']})" for row in changed if row["class"] == "base"]
    metal_changed = [f"{row['name']} ({row['number']})" for row in changed if row["class"] == "metal"]
    if base_changed:
        plural = "s" if len(base_changed) > 1 else ""
        failures.insert(0, f"{len(base_changed)} base layer{plural} changed: {', '.join(base_changed)}")
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        return 1
    log(f"PASS: {len(rows)} layers compared, {len(metal_changed)} metal/via layers changed: "
        f"{', '.join(metal_changed) if metal_changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
