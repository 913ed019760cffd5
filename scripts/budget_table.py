#!/usr/bin/env python3
"""Port budget table of the strip and its partitions, from the sign-off configurations."""

import argparse
import csv
import re
import sys
import tomllib


def say(message):
    print(f"budget_table: {message}", flush=True)


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = list(config.get("timing", {}).get("port", []))
    for include in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        entries += load(include)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=signoff/LEVEL.toml")
    parser.add_argument("--reference", action="append", default=[],
                        help="a flat timing log, whose reference lines give the clock arrival of each mode and corner")
    parser.add_argument("--insertion", action="append", default=[], help="a partition view's insertion file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Clock arrival that the budgets count from
    references = {}
    for path in args.reference:
        for line in open(path):
            match = re.match(r"flat_timing: (\w+) (\w+): reference clk_core ([0-9.]+) ps at ([^,\s]+)", line)
            if match:
                references[("huia_acc", match.group(1), match.group(2))] = f"{match.group(3)} ps at {match.group(4)}"
    for path in args.insertion:
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[1] == "clk_core":
                for mode in ("func", "shift"):
                    references[(words[0], mode, words[2])] = f"{words[3]} ps after the clock pin (mean register arrival)"

    # One row per level, port group and mode
    rows = []
    for entry in args.level:
        level, path = entry.split("=")
        for port in load(path):
            for mode in port.get("modes", ["func"]):
                row = {"level": level, "ports": " ".join(port["name"]), "mode": mode}
                for kind in ("input", "output"):
                    if f"{kind}_ns" in port:
                        row[f"{kind}_min_ps"], row[f"{kind}_max_ps"] = (round(1000 * value) for value in port[f"{kind}_ns"])
                    elif f"{kind}_pct" in port:
                        row[f"{kind}_min_ps"], row[f"{kind}_max_ps"] = (f"{value}%" for value in port[f"{kind}_pct"])
                for corner in ("slow", "fast"):
                    row[f"reference_{corner}"] = references.get((level, mode, corner), "")
                rows.append(row)
    if not rows:
        say("FAIL: no [[timing.port]] entry")
        return 1
    missing = [row for row in rows if not row["reference_slow"] or not row["reference_fast"]]
    if missing:
        say(f"FAIL: no clock reference for {len(missing)} rows, first {missing[0]['level']} {missing[0]['mode']}")
        return 1
    fields = ["level", "ports", "mode", "input_min_ps", "input_max_ps", "output_min_ps", "output_max_ps",
              "reference_slow", "reference_fast"]
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {len(rows)} budget rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
