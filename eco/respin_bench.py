# Respin bench configuration

import json
import re
import sys
from pathlib import Path

# A run is added to the top bench, replaces its runs with an "only:" prefix,
# or goes to the level's own bench with an "own:" prefix
level, source, out = sys.argv[1:4]
runs = sys.argv[4:]
out = Path(out)
out.mkdir(parents=True, exist_ok=True)


def moved(name):
    return f"{source}/{name}" if name.startswith(("rtl/", "tb/", "tests/")) else name


# Point the design and its bench at the copy
design = json.loads(Path(f"designs/{level}.json").read_text())
for key in ("files", "inc"):
    design[key] = [moved(name) for name in design[key]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
only = [run[5:] for run in runs if run.startswith("only:")]
if only:
    bench["plusargs"] = only
bench["plusargs"] += [run for run in runs if not run.startswith(("only:", "own:"))]
if len(bench["plusargs"]) > 12:
    sys.exit(f"respin_bench: {len(bench['plusargs'])} runs, the bench allows 12")
(out / f"{level}.json").write_text(json.dumps(design, indent=2) + "\n")

# Take the level's configuration without its layout files, which belong to
# the base database
text = Path(f"signoff/{level}.toml").read_text()
text = re.sub(r'(?m)^design = .*$', f'design = "{out}/{level}.json"', text)
text = re.sub(r'(?m)^\[files\]\n(?:[a-z]+ = .*\n)+\n?', '', text)
if "[files]" in text:
    sys.exit(f"respin_bench: [files] of signoff/{level}.toml not recognised")

# The respun bank drives write_due, so it is no longer constant
text = re.sub(r'(?m)^\[\[allow\]\]\nwhat = "constant_output"\nnames = \["write_due"\]\n.*\n\n?', '', text)
if 'names = ["write_due"]' in text:
    sys.exit(f"respin_bench: the write_due allowance of signoff/{level}.toml not recognised")

# The level's own benches from the copy, with their added runs
own = [run[4:] for run in runs if run.startswith("own:")]


def own_bench(match):
    block = match.group(0)
    block = re.sub(r'"((?:tests|tb)/[^"]+)"', lambda name: f'"{moved(name.group(1))}"', block)
    if own:
        block = re.sub(r'(?m)^plusargs = \[(.*)\]$',
                       lambda args: f'plusargs = [{args.group(1)}, {", ".join(json.dumps(run) for run in own)}]', block)
    return block


text = re.sub(r'(?ms)^\[\[extra_bench\]\]\n.*?(?=\n\n|\Z)', own_bench, text)
if own and "[[extra_bench]]" not in text:
    sys.exit(f"respin_bench: signoff/{level}.toml has no own bench for {own}")
(out / f"{level}.toml").write_text(text)
print(f"respin_bench: wrote {out}/{level}.toml with {len(bench['plusargs'])} top bench runs")
