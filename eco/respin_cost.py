# Respin bench results

import json
import re
import sys
from pathlib import Path

RUNS = [("workload", "workload", [1, 2, 3, 4]), ("contended reads", "contended", [12, 13, 14, 15])]
FIGURES = [("segments_per_cycle", "moves a cycle"), ("window_beats_per_cycle", "beats a cycle"),
           ("window_segments_per_cycle", "segments a cycle"), ("contended_latency_mean", "read latency, mean"),
           ("contended_latency_worst", "read latency, worst")]


def report(folder):
    path = Path(folder) / "report.json"
    if not path.exists():
        sys.exit(f"respin_cost: no report in {folder}")
    return json.loads(path.read_text())


def figures(folder, run):
    log = Path(folder) / "bench" / f"run.{run}.log"
    if not log.exists():
        sys.exit(f"respin_cost: no log of {run} in {folder}")
    text = log.read_text()
    if not re.search(r"(?m)^BENCH PASS$", text):
        sys.exit(f"respin_cost: {run} did not pass in {folder}")
    found = dict(re.findall(r"(?m)^FIGURE (\S+) (\S+)$", text))
    missing = [name for name, _ in FIGURES if name not in found]
    if missing:
        sys.exit(f"respin_cost: {run} in {folder} printed no {', '.join(missing)}")
    return found


# Check that exactly the named bench items failed, or with "nothing" that
# the bench passed
if sys.argv[1] == "failed":
    folder, expected = sys.argv[2], set(sys.argv[3:]) - {"nothing"}
    items = report(folder)["checks"]["bench"]["items"]
    failed = {item["name"] for item in items if item["status"] != "pass"}
    for item in items:
        if item["status"] != "pass":
            print(f"{item['name']}: {item['status']}: {item['text'][:200]}")
    if failed != expected:
        sys.exit(f"respin_cost: failed items {sorted(failed)}, expected {sorted(expected)}")
    print(f"respin_cost: the bench failed in {len(failed)} runs, as expected, and passed the other {len(items) - len(failed)} items")
    sys.exit(0)

# Print the figures of both revisions side by side, for the first seed of
# each run and as the range over its seeds
base, respin = sys.argv[2:4]
print(f"{'run':<16} {'figure':<20} {'base':>8} {'respin':>8}   {'base, all seeds':>16} {'respin, all seeds':>18}")
for label, test, seeds in RUNS:
    before = [figures(base, f"test={test},seed={seed}") for seed in seeds]
    after = [figures(respin, f"test={test},seed={seed}") for seed in seeds]
    for name, text in FIGURES:
        span = lambda runs: f"{min(float(run[name]) for run in runs):g} to {max(float(run[name]) for run in runs):g}"
        print(f"{label:<16} {text:<20} {before[0][name]:>8} {after[0][name]:>8}   {span(before):>16} {span(after):>18}")
