# Respin sign-off configuration

import json
import re
import sys
from pathlib import Path

level, source, database, start, out = sys.argv[1:6]
out = Path(out)

# Point the design at the patched sources
design = json.loads(Path(f"designs/{level}.json").read_text())
for key in ("files", "inc"):
    design[key] = [f"{source}/{name}" for name in design[key]]
design["bench"]["files"] = [f"{source}/{name}" if name.startswith("rtl/") else name
                            for name in design["bench"]["files"]]
(out / f"{level}.json").write_text(json.dumps(design, indent=2) + "\n")

# Take the level's configuration and replace the design and the files
text = Path(f"signoff/{level}.toml").read_text()
text = re.sub(r'(?m)^design = .*$', f'design = "{out}/{level}.json"', text)
files = f'[files]\nodb = "{database}"\n'
text = re.sub(r'(?m)^\[files\]\n(?:[a-z]+ = .*\n)+', files, text)
if files not in text:
    sys.exit(f"respin_config: no [files] table in signoff/{level}.toml")

# Compare the layout with the unpatched database, so that only metal and
# vias may differ
layers = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 10)]
text += f'''
[frozen]
start = "{start}"
keep = ["placement", "base_layers", "outline", "pins", "ports"]
layers = {json.dumps(layers)}
reason = "a metal-only respin reconnects spare cells and moves no cell"
'''
(out / f"{level}.toml").write_text(text)
print(f"respin_config: wrote {out}/{level}.toml")
