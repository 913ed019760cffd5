#!/usr/bin/env python3
# Power views of the kit's memories

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
REMOVED_GROUP = "internal_power"


class InputError(Exception):
    pass


def log(message):
    print(f"power_view: {message}", flush=True)


def skip_quoted(text, position):
    end = position + 1
    while end < len(text) and text[end] != '"':
        end += 2 if text[end] == "\\" else 1
    if end >= len(text):
        raise InputError("a quoted string is not closed")
    return end + 1


def internal_power_spans(text):
    """Character spans of every internal power group, each from the start of its line to the end of its closing line."""
    spans = []
    position = 0
    pattern = re.compile(rf"\b{REMOVED_GROUP}\s*\(\s*\)\s*\{{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return spans
        depth = 1
        end = match.end()

        # Find the closing brace, past strings and comments
        while depth:
            if end >= len(text):
                raise InputError(f"the {REMOVED_GROUP} group at offset {match.start()} is not closed")
            if text.startswith("/*", end):
                close = text.find("*/", end + 2)
                if close < 0:
                    raise InputError("a comment is not closed")
                end = close + 2
                continue
            character = text[end]
            if character == '"':
                end = skip_quoted(text, end)
                continue
            depth += {"{": 1, "}": -1}.get(character, 0)
            end += 1

        # Take the whole lines when the group stands on lines of its own
        start = match.start()
        line_start = text.rfind("\n", 0, start) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[line_start:start].strip() == "" and text[end:line_end].strip() == "":
            start, end = line_start, line_end
        spans.append((start, end))
        position = end


def write_view(kit, out):
    text = kit.read_text()
    spans = internal_power_spans(text)
    if not spans:
        raise InputError(f"{kit} holds no {REMOVED_GROUP} group")
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(pieces))
    log(f"{out}: {len(spans)} {REMOVED_GROUP} groups of {kit} removed, {len(text) - sum(map(len, pieces))} characters")


class Node:
    def __init__(self, kind, name, value, line):
        self.kind = kind
        self.name = name
        self.value = value
        self.line = line
        self.children = []

    def label(self):
        if self.kind == "group":
            return f"{self.name}({', '.join(self.value)})"
        return self.name


def parse(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        tokens += [(token, number) for token in TOKEN.findall(line)]
    root = Node("group", "file", [], 0)
    stack = [root]
    position = 0

    def read_until(position, stops):
        values = []
        while position < len(tokens) and tokens[position][0] not in stops:
            if tokens[position][0] != ",":
                values.append(tokens[position][0])
            position += 1
        return values, position

    while position < len(tokens):
        token, line = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}:{line}: a closing brace too many")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1][0] if position + 1 < len(tokens) else ""

        # Read a simple attribute
        if following == ":":
            values, position = read_until(position + 2, (";", "}"))
            stack[-1].children.append(Node("attribute", token, values, line))
            if position < len(tokens) and tokens[position][0] == ";":
                position += 1
            continue

        # Read a group or a complex attribute
        if following != "(":
            raise InputError(f"{path}:{line}: unexpected '{following}' after '{token}'")
        values, position = read_until(position + 2, (")",))
        if position >= len(tokens):
            raise InputError(f"{path}:{line}: '(' after '{token}' is not closed")
        position += 1
        if position < len(tokens) and tokens[position][0] == "{":
            group = Node("group", token, values, line)
            stack[-1].children.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].children.append(Node("complex", token, values, line))
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def count(node, counts, inside_timing=False):
    if node.kind == "group":
        if node.name == "cell":
            counts["cells"] += 1
        elif node.name in ("pin", "bus", "bundle"):
            counts["pins"] += 1
        elif node.name == "timing":
            counts["arcs"] += 1
        elif node.name == REMOVED_GROUP:
            counts[REMOVED_GROUP] += 1
    elif node.kind == "complex" and node.name == "values" and inside_timing:
        counts["timing values"] += sum(len(value.strip('"').split(",")) for value in node.value)
    for child in node.children:
        count(child, counts, inside_timing or node.name == "timing")
    return counts


def without_internal_power(node):
    node.children = [child for child in node.children if not (child.kind == "group" and child.name == REMOVED_GROUP)]
    for child in node.children:
        without_internal_power(child)
    return node


def first_difference(kit, view, path):
    """Where two trees first differ: a description with both lines, or None."""
    here = path + [kit.label()] if kit.kind == "group" and kit.name != "file" else path
    if (kit.kind, kit.name) != (view.kind, view.name):
        return f"{' / '.join(here) or 'file'}: the kit has {kit.kind} {kit.name} (line {kit.line}), the view {view.kind} {view.name} (line {view.line})"
    if kit.value != view.value:
        return (f"{' / '.join(here + ([] if kit.kind == 'group' else [kit.name]))}: the kit has {' '.join(kit.value)} (line {kit.line}), "
                f"the view {' '.join(view.value)} (line {view.line})")
    for kit_child, view_child in zip(kit.children, view.children):
        found = first_difference(kit_child, view_child, here)
        if found:
            return found
    if len(kit.children) != len(view.children):
        longer, shorter, side = (kit, view, "kit") if len(kit.children) > len(view.children) else (view, kit, "view")
        extra = longer.children[len(shorter.children)]
        return f"{' / '.join(here) or 'file'}: only the {side} has {extra.kind} {extra.label()} (line {extra.line})"
    return None


def check_view(kit_path, view_path):
    kit = parse(kit_path)
    view = parse(view_path)
    kit_counts = count(kit, dict.fromkeys(("cells", "pins", "arcs", "timing values", REMOVED_GROUP), 0))
    view_counts = count(view, dict.fromkeys(kit_counts, 0))
    failures = []
    if kit_counts[REMOVED_GROUP] == 0:
        failures.append(f"{kit_path} holds no {REMOVED_GROUP} group, so it is not a kit view with power")
    if view_counts[REMOVED_GROUP]:
        failures.append(f"{view_path} keeps {view_counts[REMOVED_GROUP]} {REMOVED_GROUP} groups")
    if view_counts["cells"] == 0:
        failures.append(f"{view_path} holds no cell")
    difference = first_difference(without_internal_power(kit), without_internal_power(view), [])
    if difference:
        failures.append(f"differs from the kit: {difference}")
    for failure in failures:
        log(f"FAIL: {view_path.name}: {failure}")
    if failures:
        return False
    log(f"PASS: {view_path.name}: {view_counts['cells']} cells, {view_counts['pins']} pins and buses, "
        f"{view_counts['arcs']} timing arcs and {view_counts['timing values']} timing values equal to the kit's, "
        f"{kit_counts[REMOVED_GROUP]} {REMOVED_GROUP} groups removed and nothing else")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the kit's Liberty without its internal power")
    write.add_argument("kit", type=Path)
    write.add_argument("out", type=Path)
    check = commands.add_parser("check", help="compare a power view with the kit's Liberty")
    check.add_argument("kit", type=Path)
    check.add_argument("view", type=Path)
    args = parser.parse_args()
    try:
        if args.command == "write":
            write_view(args.kit, args.out)
            return 0
        return 0 if check_view(args.kit, args.view) else 1
    except (InputError, OSError, UnicodeDecodeError) as error:
        log(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
