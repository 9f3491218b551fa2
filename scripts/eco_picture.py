#!/usr/bin/env python3
"""A picture of where a functional ECO put its cells: the start's cells grey, macros dark, new cells red.

usage: eco_picture.py LAYOUT_NETLIST START_NETLIST UNITS_PER_UM UM_PER_PIXEL OUT.ppm
"""

import sys

dump_path, start_path, units, scale, out_path = sys.argv[1:6]
per_pixel = float(units) * float(scale)
start_cells = set()
for line in open(start_path):
    fields = line.split()
    if fields[0] == "I":
        start_cells.add(fields[1])

cells = []
for line in open(dump_path):
    fields = line.split()
    if fields[0] == "I":
        cells.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
if not cells:
    sys.exit(f"ECO PICTURE FAIL: {dump_path} holds no cell")
width = int(max(x for _, _, x, _ in cells) / per_pixel) + 40
height = int(max(y for _, _, _, y in cells) / per_pixel) + 40
image = [[(255, 255, 255)] * width for _ in range(height)]


def dot(x, y, colour, radius):
    column = int(x / per_pixel)
    row = height - 1 - int(y / per_pixel)
    for dx in range(-radius, radius + 1):
        for dy in range(-radius, radius + 1):
            if 0 <= column + dx < width and 0 <= row + dy < height:
                image[row + dy][column + dx] = colour


# MACROS, OLD CELLS, NEW CELLS
for name, master, x, y in cells:
    if master.startswith("RM_"):
        dot(x, y, (40, 40, 40), 3)
    elif name in start_cells:
        dot(x, y, (205, 205, 205), 0)
added = 0
for name, master, x, y in cells:
    if name not in start_cells and not master.startswith("RM_"):
        dot(x, y, (220, 0, 0), 1)
        added += 1
if added == 0:
    sys.exit(f"ECO PICTURE FAIL: the layout has no cell that {start_path} lacks")

with open(out_path, "w") as out:
    out.write(f"P3\n{width} {height}\n255\n")
    for row in image:
        out.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
print(f"eco picture: {added} new cells of {len(cells)}")
