#!/usr/bin/env python3
"""Port groups of the top on the partitions' views against flat timing, and with --ports every port too."""

import argparse
import re
import sys

GROUP = re.compile(r"^flat_timing: group (\S+) (\S+) (\S+)((?: \S+ -?[0-9.]+)+)\s*$")
PORT = re.compile(r"^flat_timing: port (\S+) (\S+) (\S+)((?: \S+ (?:-?[0-9.]+|-?inf))+)\s*$")
REFERENCE = re.compile(r"^flat_timing: (\S+) (\S+): reference clk_core (-?[0-9.]+) ps")


def say(message):
    print(f"compare_port_groups: {message}", flush=True)


def read(paths, ports=None):
    groups = {}
    references = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ValueError(f"cannot read {path}: {error}")
        found = 0
        for line in lines:
            match = GROUP.match(line)
            if match:
                mode, corner, group, checks = match.groups()
                words = checks.split()
                for check, value in zip(words[0::2], words[1::2]):
                    groups[(mode, corner, group, check)] = float(value)
                    found += 1
            match = PORT.match(line)
            if match and ports is not None:
                mode, corner, port, checks = match.groups()
                words = checks.split()
                for check, value in zip(words[0::2], words[1::2]):
                    ports[(mode, corner, port, check)] = float(value)
            match = REFERENCE.match(line)
            if match:
                references[(match.group(1), match.group(2))] = float(match.group(3))
        if found == 0:
            raise ValueError(f"no port group in {path}")
    return groups, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", action="append", required=True)
    parser.add_argument("--views", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps either way")
    parser.add_argument("--max-optimism", type=float, help="ps that the views may read better than flat timing")
    parser.add_argument("--ports", action="store_true", help="compare every port's slack too")
    args = parser.parse_args()

    flat_ports = {} if args.ports else None
    view_ports = {} if args.ports else None
    try:
        flat, flat_references = read(args.flat, flat_ports)
        views, view_references = read(args.views, view_ports)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    if args.ports and (not flat_ports or not view_ports):
        say(f"FAIL: no port slack in the {'flat' if not flat_ports else 'view'} logs")
        return 1
    for key in sorted(view_references):
        if key in flat_references:
            say(f"reference {key[0]} {key[1]}: views {view_references[key]:.1f} ps, flat {flat_references[key]:.1f} ps")

    failed = 0
    say(f"{'group':28s} {'views':>8s} {'flat':>8s} {'diff':>7s}")
    for key in sorted(views):
        if key not in flat:
            say(f"FAIL: {' '.join(key)} has no flat figure")
            failed += 1
            continue
        difference = flat[key] - views[key]
        optimism = args.tolerance if args.max_optimism is None else args.max_optimism
        verdict = "pass" if -optimism <= difference <= args.tolerance else "FAIL"
        failed += verdict == "FAIL"
        say(f"{verdict}: {' '.join(key):28s} {views[key]:8.1f} {flat[key]:8.1f} {difference:7.1f}")
    groups_failed = failed
    if args.ports:
        failed += compare_ports(flat_ports, view_ports, args)
    if args.max_optimism is None:
        say(f"{len(views) - groups_failed} agreed within {args.tolerance} ps, {groups_failed} failed")
    else:
        say(f"{len(views) - groups_failed} groups within {args.tolerance} ps pessimistic and {args.max_optimism} ps "
            f"optimistic, {groups_failed} failed")
    if args.ports:
        say(f"{failed - groups_failed} port checks failed")
    return 1 if failed else 0


def compare_ports(flat, views, args):
    """Each port's slack on the views against flat timing, summed up by mode, corner, check and direction."""
    optimism = args.tolerance if args.max_optimism is None else args.max_optimism
    failed = 0
    summary = {}
    shown = 0
    for key in sorted(set(flat) | set(views)):
        mode, corner, port, check = key
        if key not in flat or key not in views:
            say(f"FAIL: port {' '.join(key)} is only in the {'view' if key in views else 'flat'} logs")
            failed += 1
            continue
        if flat[key] == float("inf") and views[key] == float("inf"):
            summary.setdefault((mode, corner, check), {"untimed": 0, "diffs": []})["untimed"] += 1
            continue
        if float("inf") in (abs(flat[key]), abs(views[key])):
            say(f"FAIL: port {' '.join(key)} is timed on one side only: views {views[key]}, flat {flat[key]}")
            failed += 1
            continue
        difference = flat[key] - views[key]
        summary.setdefault((mode, corner, check), {"untimed": 0, "diffs": []})["diffs"].append((difference, port))
        if not -optimism <= difference <= args.tolerance:
            failed += 1
            if shown < 20:
                say(f"FAIL: port {' '.join(key)}: views {views[key]:.2f}, flat {flat[key]:.2f}, diff {difference:.2f}")
                shown += 1
    for (mode, corner, check), entry in sorted(summary.items()):
        diffs = sorted(entry["diffs"])
        if not diffs:
            say(f"FAIL: ports {mode} {corner} {check}: no port is timed")
            failed += 1
            continue
        say(f"ports {mode} {corner} {check}: {len(diffs)} timed, {entry['untimed']} untimed, diff "
            f"{diffs[0][0]:.2f} ({diffs[0][1]}) to {diffs[-1][0]:.2f} ({diffs[-1][1]})")
    return failed


if __name__ == "__main__":
    sys.exit(main())
