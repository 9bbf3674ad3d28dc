# Respin design file

import json
import sys
from pathlib import Path

level, source, out = sys.argv[1:4]
out = Path(out)
out.mkdir(parents=True, exist_ok=True)

# Point the design and its bench at the patched copy. Files that the copy
# does not hold (bench models and the top bench) stay where they are.
def moved(name):
    return f"{source}/{name}" if (Path(source) / name).is_file() else name

design = json.loads(Path(f"designs/{level}.json").read_text())
for key in ("files", "inc"):
    design[key] = [moved(name) for name in design[key]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
(out / f"{level}.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"respin_config: wrote {out}/{level}.json")
