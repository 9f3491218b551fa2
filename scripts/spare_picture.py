#!/usr/bin/env python3
"""Draws a routed DEF with its spare groups boxed and numbered, the spare cells that a
metal-only change uses in red, and the wires of the nets that it changed in blue.

usage: spare_picture.py DEF MACRO_LEF PINS_TABLE UM_PER_PIXEL OUT.ppm OUT.draw [X0 Y0 X1 Y1]
OUT.draw holds one ImageMagick draw string with the group numbers. X0 to Y1 (um) cut a window.
"""

import re
import sys

def_path, lef_path, pins_path, scale_text, out_path, draw_path = sys.argv[1:7]
scale = float(scale_text)


def fail(message):
    sys.exit(f"SPARE PICTURE FAIL: {message}")


window = [float(value) for value in sys.argv[7:11]]
if len(window) not in (0, 4):
    fail("a window needs X0 Y0 X1 Y1")

# TABLE
used = set()
changed = set()
header = None
for line in open(pins_path):
    if line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if header is None:
        header = fields
        if header != ["cell", "pin", "old_net", "new_net", "signal"]:
            fail(f"unexpected header in {pins_path}: {header}")
        continue
    if len(fields) != 5:
        fail(f"unparsed line in {pins_path}: {line.rstrip()}")
    cell, pin, old_net, new_net, signal = fields
    if cell.startswith("spare_"):
        used.add(cell)
    changed.add(new_net)
    if old_net != "-":
        changed.add(old_net)
if not used:
    fail(f"{pins_path} names no spare cell")

# MACRO SIZE
macro_size = {}
lef = open(lef_path).read()
for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S):
    macro_size[name] = (float(width), float(height))

# DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, x, y in re.findall(r"- (\S+) (\S+)\s.*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    cells.append((name.replace("\\", ""), master, int(x), int(y)))
if not cells:
    fail(f"{def_path} holds no placed cell")

if not window:
    window = [die[0] / units, die[1] / units, die[2] / units, die[3] / units]
width = int((window[2] - window[0]) / scale) + 1
height = int((window[3] - window[1]) / scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def pixel(x, y):
    return int((x / units - window[0]) / scale), height - 1 - int((y / units - window[1]) / scale)


def fill(x0, y0, x1, y1, colour):
    c0, r1 = pixel(x0, y0)
    c1, r0 = pixel(x1, y1)
    for row in range(max(0, r0), min(height, r1 + 1)):
        for column in range(max(0, c0), min(width, c1 + 1)):
            image[row][column] = colour


def outline(x0, y0, x1, y1, colour):
    c0, r1 = pixel(x0, y0)
    c1, r0 = pixel(x1, y1)
    for column in range(max(0, c0), min(width, c1 + 1)):
        for row in (r0, r1):
            if 0 <= row < height:
                image[row][column] = colour
    for row in range(max(0, r0), min(height, r1 + 1)):
        for column in (c0, c1):
            if 0 <= column < width:
                image[row][column] = colour


# CELLS AND MACROS
groups = {}
for name, master, x, y in cells:
    if master in macro_size:
        w, h = macro_size[master]
        fill(x, y, x + w * units, y + h * units, (90, 90, 90))
        continue
    if window and not (window[0] - 50 <= x / units <= window[2] + 50 and window[1] - 50 <= y / units <= window[3] + 50):
        continue
    group = re.match(r"spare_(\d+)_", name)
    if group:
        groups.setdefault(int(group.group(1)), []).append((name, x, y))
        continue
    column, row = pixel(x, y)
    if 0 <= row < height and 0 <= column < width:
        image[row][column] = (205, 205, 205)
if len(groups) == 0:
    fail(f"{def_path} holds no spare cell")

# CHANGED WIRES
nets = text[text.index("\nNETS"):text.index("END NETS")]
drawn = 0
for match in re.finditer(r"\n    - (\S+)(.*?);", nets, re.S):
    if match.group(1) not in changed:
        continue
    drawn += 1
    for segment in re.findall(r"(?:ROUTED|NEW) \S+ ([^\n]*)", match.group(2)):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                fill(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y), (0, 70, 220))
            last = (x, y)
if drawn == 0:
    fail(f"{def_path} holds none of the changed nets")

# GROUPS
draw = []
margin = 6 * units
for group, members in sorted(groups.items()):
    xs = [x for _, x, _ in members]
    ys = [y for _, _, y in members]
    outline(min(xs) - margin, min(ys) - margin, max(xs) + margin + 8 * units, max(ys) + margin + 4 * units, (0, 150, 0))
    for name, x, y in members:
        colour = (220, 0, 0) if name in used else (0, 150, 0)
        fill(x, y, x + 2 * units, y + 2 * units, colour)
    column, row = pixel(min(xs) - margin, max(ys) + margin + 4 * units)
    if not (0 <= column < width and 0 <= row < height):
        continue
    draw.append(f"text {column},{max(row - 2, 8)} '{group}'")

with open(out_path, "w") as stream:
    stream.write(f"P3\n{width} {height}\n255\n")
    for row in image:
        stream.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
with open(draw_path, "w") as stream:
    stream.write(" ".join(draw) + "\n")
print(f"spare picture: {len(groups)} groups, {len(used)} used spare cells, {drawn} changed nets, {width} x {height} pixels")
