#!/usr/bin/env python3
"""The cells that a functional patch removes, as the except list of a [frozen] table.

usage: eco_except.py PATCH
"""

import sys

names = []
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "remove":
        names.append(fields[1].replace("\\", ""))
if not names:
    print("except = []")
    sys.exit(0)
print("except = [")
for index in range(0, len(names), 6):
    print("    " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
print("]")
