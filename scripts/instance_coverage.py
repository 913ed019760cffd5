#!/usr/bin/env python3
# Line and branch coverage per partition instance

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_drain"]
BENCH_PATH = "huia_acc_tb.dut"


def say(message):
    print(f"instance-coverage: {message}", flush=True)


def module_files(files):
    """Map each module name to the one file that declares it."""
    modules = {}
    for path in files:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                modules[name] = path
    return modules


def skip_balanced(text, index):
    depth = 0
    while index < len(text):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def instantiations(text, modules):
    """Yield (start, end, module, instance) for each instantiation of a project module."""
    for match in re.finditer(r"\b(\w+)\b", text):
        name = match.group(1)
        if name not in modules:
            continue
        before = text[max(0, match.start() - 20):match.start()]
        if re.search(r"\bmodule\s+$", before):
            continue
        index = match.end()
        while index < len(text) and text[index].isspace():
            index += 1
        if index < len(text) and text[index] == "#":
            index += 1
            while text[index].isspace():
                index += 1
            index = skip_balanced(text, index)
            while text[index].isspace():
                index += 1
        instance = re.match(r"(\w+)\s*\(", text[index:])
        if instance:
            yield match.start(), match.end(), name, instance.group(1)


def uniquify(top, modules, out_dir):
    """Give every instantiation below top a module copy of its own, keeping line numbers.

    Verilator shares coverage points between instances of one module, so each instance path gets
    its own copy. Instances inside a generate loop still share theirs.
    """
    written = {}
    copies = []

    def emit(module, copy_name, path):
        source = modules[module]
        with open(source) as handle:
            text = handle.read()
        pieces = []
        last = 0
        for start, end, child, instance in list(instantiations(text, modules)):
            child_path = f"{path}.{instance}" if path else instance
            child_copy = f"{child}__{child_path.replace('.', '__')}"
            emit(child, child_copy, child_path)
            pieces.append(text[last:start])
            pieces.append(child_copy)
            last = end
        pieces.append(text[last:])
        text = "".join(pieces)
        text = re.sub(rf"^(\s*module\s+){module}\b", rf"\g<1>{copy_name}", text, count=1, flags=re.M)
        folder = os.path.join(out_dir, "src", path or "top")
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write(text)
        written[os.path.abspath(target)] = source
        copies.append(target)

    emit(top, top, "")
    return copies, written


def parse_points(path):
    points = []
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, _, count = line.rstrip("\n").rpartition("' ")
            fields = {}
            for part in key[3:].split("\x01"):
                if "\x02" in part:
                    name, _, value = part.partition("\x02")
                    fields[name] = value
            points.append((key, fields, int(count)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/huia_acc_1_2.toml")
    parser.add_argument("--exclusions", default="tests/coverage_exclusions.toml")
    parser.add_argument("--proofs", default="proofs/coverage/slice_tie_off.sby")
    parser.add_argument("--out", default="build/coverage")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--reuse", action="store_true", help="judge the last run's coverage files again")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(args.exclusions, "rb") as handle:
        exclusions = tomllib.load(handle).get("exclude", [])

    bench = design["bench"]
    os.makedirs(args.out, exist_ok=True)
    binary = os.path.join(args.out, "obj", "bench")
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    models.append("tb/models/icg_cell.sv")

    # Build the bench with a module copy per instance
    modules = module_files(design["files"])
    copies, originals = uniquify(design["top"], modules, args.out)
    if not args.reuse:
        command = ["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
                   "--top-module", bench["top"], "-Mdir", os.path.join(args.out, "obj"), "-o", "bench"]
        command += [f"-I{path}" for path in design.get("inc", [])]
        command += models + copies + bench["files"]
        say(f"building the bench with {len(copies)} module copies")
        with open(os.path.join(args.out, "build.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                say(f"build failed, see {args.out}/build.log")
                return 1

    # Run every bench run with its own coverage file
    period = design["clocks"][0]["period_ns"]
    data_files = []
    for index, plusargs in enumerate(bench["plusargs"]):
        name = plusargs.replace("+", "").replace(" ", ",")
        data_file = os.path.join(args.out, f"run{index}.dat")
        data_files.append(data_file)
        if args.reuse:
            continue
        say(f"run {name}")
        with open(os.path.join(args.out, f"run{index}.log"), "w") as log:
            subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}",
                           f"+verilator+coverage+file+{data_file}"], stdout=log, stderr=subprocess.STDOUT)
        with open(os.path.join(args.out, f"run{index}.log")) as log:
            lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1] != "BENCH PASS":
            say(f"run {name} did not pass, see {args.out}/run{index}.log")
            return 1

    # Sum the points over the runs
    total = defaultdict(int)
    fields_of = {}
    for data_file in data_files:
        if not os.path.exists(data_file):
            say(f"missing {data_file}")
            return 1
        for key, fields, count in parse_points(data_file):
            total[key] += count
            fields_of[key] = fields

    # Sort the points by instance
    sources = {}

    def source_line(path, line):
        if path not in sources:
            with open(path) as handle:
                sources[path] = handle.read().splitlines()
        lines = sources[path]
        return lines[line - 1] if 0 < line <= len(lines) else ""

    points = defaultdict(list)
    for key, fields in fields_of.items():
        hierarchy = fields.get("h", "")
        if not hierarchy.startswith(BENCH_PATH + "."):
            continue
        path = hierarchy[len(BENCH_PATH) + 1:]
        instance = path.split(".")[0]
        if instance not in INSTANCES:
            continue
        copy = os.path.abspath(fields.get("f", ""))
        if copy not in originals:
            continue
        source = originals[copy]
        line = int(fields.get("l", "0"))
        points[instance].append({
            "path": path, "file": source, "line": line, "kind": fields.get("t", ""),
            "arm": fields.get("o", ""), "text": source_line(source, line).strip(), "count": total[key]})

    # Apply the exclusions, each of which must match a point that is never reached
    with open(args.proofs) as handle:
        proof_text = handle.read()
    tasks = proof_text.split("[tasks]", 1)[-1].split("[", 1)[0].split()
    problems = 0
    for entry in exclusions:
        if entry.get("proof") not in tasks:
            say(f"exclusion without a proof task of {args.proofs}: {entry}")
            problems += 1
        for field in ("instance", "file", "text", "reason"):
            if not entry.get(field):
                say(f"exclusion without {field}: {entry}")
                problems += 1
        instance = entry.get("instance", "").split(".")[0]
        matched = 0
        for point in points.get(instance, []):
            inside = point["path"] == entry["instance"] or point["path"].startswith(entry["instance"] + ".")
            if inside and point["file"] == entry["file"] and entry["text"] in point["text"]:
                if entry.get("arm") and point["arm"] != entry["arm"]:
                    continue
                matched += 1
                if point["count"] > 0:
                    say(f"excluded point reached: {point['path']} {point['file']}:{point['line']} "
                        f"{point['arm']} ({point['count']} hits)")
                    problems += 1
                point["excluded"] = True
        if matched == 0:
            say(f"exclusion matches nothing: {entry['instance']} {entry['file']} '{entry['text']}'")
            problems += 1

    # Judge each instance
    report = os.path.join(args.out, "uncovered.txt")
    failed = 0
    with open(report, "w") as handle:
        say(f"{'instance':10} {'lines':>16} {'branches':>16} {'excluded':>9}")
        for instance in INSTANCES:
            kept = [point for point in points[instance] if not point.get("excluded")]
            excluded = len(points[instance]) - len(kept)
            figures = []
            for kind in ("line", "branch"):
                chosen = [point for point in kept if point["kind"] == kind]
                hit = sum(1 for point in chosen if point["count"] > 0)
                figures.append((hit, len(chosen), 100.0 * hit / len(chosen) if chosen else 0.0))
            line_hit, line_count, line_percent = figures[0]
            branch_hit, branch_count, branch_percent = figures[1]
            say(f"{instance:10} {line_percent:6.2f}% {line_hit:4}/{line_count:<4} "
                f"{branch_percent:6.2f}% {branch_hit:4}/{branch_count:<4} {excluded:9}")
            if not points[instance] or line_percent < args.limit or branch_percent < args.limit:
                failed += 1
            for point in sorted(kept, key=lambda item: (item["path"], item["line"])):
                if point["count"] == 0:
                    handle.write(f"{instance}\t{point['path']}\t{point['file']}:{point['line']}\t"
                                 f"{point['kind']}\t{point['arm']}\t{point['text']}\n")
    say(f"unreached points in {report}")

    if problems:
        say(f"FAIL: {problems} problems with the exclusions")
        return 1
    if failed:
        say(f"FAIL: {failed} instances under {args.limit:.0f}% of lines or branches")
        return 1
    say(f"PASS: every instance at {args.limit:.0f}% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
