#!/usr/bin/env python3
# ============================================================================
# bench_compare.py : Bench logs of two benches compared run by run
# ============================================================================
"""usage: bench_compare.py runs DESIGN.json
       bench_compare.py compare DESIGN.json REFERENCE_DIR LOG_DIR [--own NAME]... [--alone NAME]...

'runs' prints one line a run of the design file: a log name, then its
plusargs. 'compare' reads NAME.log of every run in both folders and exits 0
when every pair is equal and ends in BENCH PASS, 1 when every log is
readable and passes but some differ, and 2 when a log is missing, empty, did
not start or did not pass. A run named with --own must pass in both folders
but is not compared. A run named with --alone must pass in LOG_DIR, and its
reference log is neither compared nor judged."""

import json
import sys
from pathlib import Path

CONTEXT = 3


def bench_runs(design_file):
    with open(design_file) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    runs = []
    for entry in plusargs:
        words = dict(word.lstrip("+").split("=", 1) for word in entry.split() if "=" in word)
        name = words.get("test", "run")
        if "seed" in words:
            name += "_" + words["seed"]
        runs.append((name, entry))
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        sys.exit(f"bench_compare: two runs of {design_file} share a log name")
    return runs


# The simulator's own messages ahead of the bench's first line name file
# paths, so the comparison starts at the line that names the run
def bench_lines(path):
    if not path.is_file():
        return None, "missing"
    lines = path.read_text(errors="replace").splitlines()
    if not lines:
        return None, "empty"
    for index, line in enumerate(lines):
        if line.startswith("run "):
            lines = lines[index:]
            break
    else:
        return None, "the run did not start"
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last.strip() != "BENCH PASS":
        return lines, f"ends with '{last.strip()}', not BENCH PASS"
    return lines, None


def first_difference(reference, lines):
    for index, (left, right) in enumerate(zip(reference, lines)):
        if left != right:
            return index
    return min(len(reference), len(lines))


def show_difference(name, reference, lines, index):
    print(f"DIFFER {name}: first at bench line {index + 1} "
          f"({len(reference)} reference lines, {len(lines)} lines)")
    for label, text in (("reference", reference), ("new      ", lines)):
        for number in range(index, min(index + CONTEXT, len(text))):
            print(f"  {label} {number + 1:6d}: {text[number][:200]}")
        if index >= len(text):
            print(f"  {label}        : (log ends)")


def compare(design_file, reference_dir, log_dir, own=(), bench_only=()):
    runs = bench_runs(design_file)
    own = set(own)
    bench_only = set(bench_only)
    unknown = sorted((own | bench_only) - {name for name, _ in runs})
    if unknown:
        print(f"FAIL   --own or --alone names no run of {design_file}: {' '.join(unknown)}")
        return 2
    if own & bench_only:
        print(f"FAIL   named with both --own and --alone: {' '.join(sorted(own & bench_only))}")
        return 2
    broken = 0
    differ = 0
    good = 0
    alone = 0
    for name, plusargs in runs:
        lines, fault = bench_lines(Path(log_dir) / f"{name}.log")
        if name in bench_only:
            reference, reference_fault = bench_lines(Path(reference_dir) / f"{name}.log")
            if fault:
                broken += 1
                print(f"FAIL   {name} ({plusargs}): {log_dir}/{name}.log: {fault}")
                continue
            alone += 1
            verdict = reference_fault or "BENCH PASS"
            print(f"ALONE  {name}: {len(lines)} bench lines, BENCH PASS, reference not judged ({verdict})")
            continue
        reference, reference_fault = bench_lines(Path(reference_dir) / f"{name}.log")
        faults = [f"{folder}/{name}.log: {text}"
                  for folder, text in ((reference_dir, reference_fault), (log_dir, fault)) if text]
        for text in faults:
            print(f"FAIL   {name} ({plusargs}): {text}")
        broken += bool(faults)
        if reference is None or lines is None:
            continue
        if name in own:
            if not faults:
                alone += 1
                print(f"OWN    {name}: {len(reference)} and {len(lines)} bench lines, BENCH PASS in both, "
                      f"not compared")
            continue
        index = first_difference(reference, lines)
        if index < max(len(reference), len(lines)):
            differ += 1
            show_difference(name, reference, lines, index)
        elif not faults:
            good += 1
            print(f"SAME   {name}: {len(lines)} bench lines, BENCH PASS")
    print(f"bench_compare: {good} of {len(runs) - len(own) - len(bench_only)} compared runs equal and passing, "
          f"{differ} differ, {broken} with a missing or failing log, "
          f"{alone} of {len(own) + len(bench_only)} judged alone and passing")
    return 2 if broken else 1 if differ else 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "runs":
        for name, plusargs in bench_runs(sys.argv[2]):
            print(name, plusargs)
        return 0
    if len(sys.argv) >= 5 and sys.argv[1] == "compare" and len(sys.argv) % 2 == 1 \
            and all(word in ("--own", "--alone") for word in sys.argv[5::2]):
        options = list(zip(sys.argv[5::2], sys.argv[6::2]))
        return compare(*sys.argv[2:5],
                       own=[name for option, name in options if option == "--own"],
                       bench_only=[name for option, name in options if option == "--alone"])
    sys.stderr.write(__doc__ + "\n")
    return 2


if __name__ == "__main__":
    sys.exit(main())
