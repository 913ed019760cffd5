#!/usr/bin/env python3
# Bad power views for the power view check

import argparse
import re
from pathlib import Path


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0 and text[position] == "}":
            return position
    raise SystemExit(f"bad_views: FAIL: no closing brace after offset {start}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path, help="a power view that passes the check")
    parser.add_argument("out", type=Path, help="folder for the bad views")
    args = parser.parse_args()
    text = args.view.read_text()
    args.out.mkdir(parents=True, exist_ok=True)

    # Lengthen the first clock-to-output delay by 1 ps
    match = re.search(r"cell_rise\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*\"(\d+)\.(\d{3})", text)
    if not match:
        raise SystemExit("bad_views: FAIL: no cell_rise table in the view")
    value = f"{int(match.group(1)) * 1000 + int(match.group(2)) + 1:04d}"
    changed = text[:match.start(1)] + f"{value[:-3]}.{value[-3:]}" + text[match.end(2):]
    (args.out / "delay_changed.lib").write_text(changed)
    print(f"bad_views: delay_changed.lib: {match.group(1)}.{match.group(2)} ns made {value[:-3]}.{value[-3:]} ns")

    # Drop the hold arc of the first input that has one
    match = re.search(r"\n[ \t]*timing\s*\(\s*\)\s*\{[^{}]*?timing_type\s*:\s*hold_rising", text)
    if not match:
        raise SystemExit("bad_views: FAIL: no hold arc in the view")
    end = closing_brace(text, text.index("{", match.start()))
    dropped = text[:match.start()] + text[end + 1:]
    (args.out / "arc_dropped.lib").write_text(dropped)
    print(f"bad_views: arc_dropped.lib: the hold arc at offset {match.start()} removed")


if __name__ == "__main__":
    main()
