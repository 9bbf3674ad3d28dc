# Respin bench results

import json
import re
import sys
from pathlib import Path

RUNS = [("workload", "test=workload,seed=1"), ("contended reads", "test=contended,seed=12")]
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


# Check that exactly the named bench items failed
if sys.argv[1] == "failed":
    folder, expected = sys.argv[2], set(sys.argv[3:])
    items = report(folder)["checks"]["bench"]["items"]
    failed = {item["name"] for item in items if item["status"] != "pass"}
    for item in items:
        if item["status"] != "pass":
            print(f"{item['name']}: {item['status']}: {item['text'][:200]}")
    if failed != expected:
        sys.exit(f"respin_cost: failed items {sorted(failed)}, expected {sorted(expected)}")
    print(f"respin_cost: the bench failed in {len(failed)} runs, as expected, and passed the other {len(items) - len(failed)} items")
    sys.exit(0)

# Print the figures of both revisions side by side
base, respin = sys.argv[2:4]
print(f"{'run':<16} {'figure':<20} {'base':>8} {'respin':>8}")
for label, run in RUNS:
    before = figures(base, run)
    after = figures(respin, run)
    for name, text in FIGURES:
        print(f"{label:<16} {text:<20} {before[name]:>8} {after[name]:>8}")
