#!/usr/bin/env python3
"""Port groups of the top on the partitions' views against flat timing."""

import argparse
import re
import sys

GROUP = re.compile(r"^flat_timing: group (\S+) (\S+) (\S+)((?: \S+ -?[0-9.]+)+)\s*$")
REFERENCE = re.compile(r"^flat_timing: (\S+) (\S+): reference clk_core (-?[0-9.]+) ps")


def say(message):
    print(f"compare_port_groups: {message}", flush=True)


def read(paths):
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
    args = parser.parse_args()

    try:
        flat, flat_references = read(args.flat)
        views, view_references = read(args.views)
    except ValueError as error:
        say(f"FAIL: {error}")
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
    if args.max_optimism is None:
        say(f"{len(views) - failed} agreed within {args.tolerance} ps, {failed} failed")
    else:
        say(f"{len(views) - failed} within {args.tolerance} ps pessimistic and {args.max_optimism} ps optimistic, "
            f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
