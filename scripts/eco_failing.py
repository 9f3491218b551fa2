#!/usr/bin/env python3
"""Registers that an equivalence report names as differing, one a line, for the next round of a patch.

usage: eco_failing.py REPORT_JSON
"""

import json
import re
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis")
if not diagnosis or "failing" not in diagnosis:
    sys.exit(f"ECO FAILING: {sys.argv[1]} has no diagnosis of failing points")
names = set()
for point in diagnosis["failing"]:
    candidate = point.get("candidate", "")
    if candidate.startswith("scan_out"):
        continue
    name = re.sub(r":[a-z_]+$", "", candidate)
    if not name:
        sys.exit(f"ECO FAILING: unparsed point {point}")
    names.add(name)
if not names:
    sys.exit(f"ECO FAILING: {sys.argv[1]} names no register")
for name in sorted(names):
    print(name)
