#!/usr/bin/env python3
"""The design description of a patched copy, with its RTL and bench files named from the project's root.

usage: eco_design.py DESIGN_JSON COPY_DIR > NEW_DESIGN_JSON
"""

import json
import os
import sys

design_path, copy_dir = sys.argv[1:3]
design = json.load(open(design_path))


def inside(path):
    moved = os.path.join(copy_dir, path)
    if not os.path.exists(moved):
        sys.exit(f"ECO DESIGN FAIL: {moved} does not exist")
    return moved


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design.get("inc", [])]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [inside(path) for path in design["bench"].get("inc", [])]
design["model"] = inside(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
