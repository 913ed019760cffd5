#!/usr/bin/env python3
"""Static IR drop of the top and a partition added per rail."""

import argparse
import json
import re
import sys
from pathlib import Path


def rail_drops(path):
    """Drop in percent of the supply for each rail of one sign-off report."""
    report = json.loads(Path(path).read_text())
    drops = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
            value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
            if found and value:
                drops[found.group(1)] = float(value.group(1))
    if not drops and "ir_drop_pct" in report.get("figures", {}):
        raise ValueError(f"{path} gives ir_drop_pct but no drop per rail")
    if not drops:
        raise ValueError(f"{path} has no IR drop figures")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--top-grid", help="the top's drops from scripts/grid_drop.py --json, in place of the report's")
    parser.add_argument("--partition", action="append", required=True, help="a partition's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="drop per rail in percent")
    args = parser.parse_args()

    try:
        top = rail_drops(args.top)
        if args.top_grid:
            grid = json.loads(Path(args.top_grid).read_text())
            if set(grid.get("drop_pct", {})) != set(top):
                raise ValueError(f"{args.top_grid} does not give a drop for each of the rails {sorted(top)}")
            print(f"ir_total: the top's drops come from {args.top_grid} ({grid.get('load')} load)")
            top = {rail: float(value) for rail, value in grid["drop_pct"].items()}
        partitions = {path: rail_drops(path) for path in args.partition}
    except (OSError, ValueError) as error:
        print(f"ir_total: FAIL: {error}")
        return 1

    failed = 0
    for rail in sorted(top):
        worst_path, worst = None, None
        for path, drops in partitions.items():
            if rail not in drops:
                print(f"ir_total: {rail}: FAIL: {path} has no figure for this rail")
                failed += 1
            elif worst is None or drops[rail] > worst:
                worst_path, worst = path, drops[rail]
        if worst is None:
            continue
        total = top[rail] + worst
        verdict = "pass" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"ir_total: {rail}: {verdict}: top {top[rail]:.3f}% + partition {worst:.3f}% ({worst_path})"
              f" = {total:.3f}%, limit {args.limit:g}%")
    print(f"ir_total: {len(top)} rails, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
