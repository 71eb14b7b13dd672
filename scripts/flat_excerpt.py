#!/usr/bin/env python3
"""Write the flat-timing excerpt of a run: each run's summary lines, then the worst path of
each mode and corner by path type (startpoint, endpoint, slack), read from the reports that
make flat-timing leaves in build/flat_timing. Fast corners give hold paths only.

    python3 scripts/flat_excerpt.py build/flat_timing "header line" > runs/excerpts/flat_timing_rNN.txt

A missing report, a path without a slack line or a run without its worst path is an error."""
import os
import re
import sys

RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast", "bist_slow", "bist_fast"]


def worst_paths(report):
    best = {}
    for block in open(report).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        kind = re.search(r"Path Type: (\w+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit(f"{report}: a {kind} path to {end} has no slack line")
        value = float(slack.group(1))
        if kind not in best or value < best[kind][0]:
            best[kind] = (value, start, end)
    return best


def main():
    folder, header = sys.argv[1], sys.argv[2]
    print(f"# {header}")
    for run in RUNS:
        print(open(os.path.join(folder, run + ".summary")).read().rstrip())
    print()
    print("# worst path of each mode and corner by path type (start, end, slack)")
    for run in RUNS:
        best = worst_paths(os.path.join(folder, run + ".rpt"))
        print(f"## {run}")
        kinds = ["min"] if run.endswith("fast") else ["max", "min"]
        for kind in kinds:
            if kind not in best:
                sys.exit(f"{run}: no {kind} path in the report")
            value, start, end = best[kind]
            print(f"{kind}: {start} -> {end}  {value:.1f} ps")


if __name__ == "__main__":
    main()
