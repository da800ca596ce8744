#!/usr/bin/env python3
"""Design file of the ECO revision: the patched copy's design.json, with its
sources read from the copy.

Usage: eco_design.py COPY_DESIGN_JSON OUT
"""

import json
import sys
from pathlib import Path

# Folders that make eco-src copies and patches
COPIED = ("rtl", "tb", "tests")


def moved(path, root):
    return f"{root}/{path}" if path.split("/", 1)[0] in COPIED else path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source = Path(sys.argv[1])
    root = source.parent.as_posix()
    design = json.loads(source.read_text())
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path, root) for path in design["bench"].get(key, [])]
    for macro in design.get("macros", []):
        for key in ("model", "files"):
            if key in macro:
                macro[key] = [moved(path, root) for path in macro[key]]
    Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {sys.argv[2]} reads {root}")


if __name__ == "__main__":
    main()
