#!/usr/bin/env python3
"""Write the signal ports of a placed DEF by die edge, in order along each edge.

Usage: pin_order.py DESIGN.def ORDER_FILE
"""
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    raise SystemExit(f"pin_order: {message}")


def read_def(path):
    die, count = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail(f"DIEAREA is not a rectangle: {line.strip()}")
                die = points
            elif line.startswith("PINS"):
                count = int(line.split()[1])
                break
        else:
            fail(f"{path} has no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            fail(f"{path}: PINS section is not closed")
    if die is None:
        fail(f"{path} has no DIEAREA")
    statements = [item.strip() for item in " ".join(text).split(";") if item.strip()]
    return die, count, statements


def pin_box(statement):
    """Name, use and the die box of the first port of a pin statement."""
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        fail(f"unreadable pin entry: {statement[:80]}")
    name = match.group(1)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    use = use.group(1) if use else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return name, use, None
    ports = statement.count("+ PORT")
    if ports > 1:
        fail(f"{name} has {ports} ports")
    layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    if not layer:
        fail(f"{name} has no pin shape")
    if not place:
        fail(f"{name} is not placed")
    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    if orientation not in ORIENTATIONS:
        fail(f"{name} has an unknown orientation {orientation}")
    corners = [ORIENTATIONS[orientation](int(layer.group(i)), int(layer.group(i + 1))) for i in (1, 3)]
    xs = sorted(x + corner[0] for corner in corners)
    ys = sorted(y + corner[1] for corner in corners)
    return name, use, (xs[0], ys[0], xs[1], ys[1])


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, order_path = sys.argv[1:]
    die, count, statements = read_def(def_path)
    if len(statements) != count:
        fail(f"PINS says {count} pins, the section holds {len(statements)}")
    left, bottom, right, top = die

    edges = {"N": [], "E": [], "S": [], "W": []}
    supplies = []
    for statement in statements:
        name, use, box = pin_box(statement)
        if box is None:
            supplies.append(name)
            continue
        touched = []
        if box[3] == top:
            touched.append(("N", box[0]))
        if box[2] == right:
            touched.append(("E", box[1]))
        if box[1] == bottom:
            touched.append(("S", box[0]))
        if box[0] == left:
            touched.append(("W", box[1]))
        if len(touched) != 1:
            fail(f"{name} at {box} touches {len(touched)} edges of the die {die}")
        edge, position = touched[0]
        edges[edge].append((position, name))

    # North and south run from left to right, east and west from bottom to top.
    with open(order_path, "w") as handle:
        for edge in ("N", "E", "S", "W"):
            handle.write(f"#{edge}\n")
            for _, name in sorted(edges[edge]):
                handle.write(f"{name}\n")
    signals = sum(len(names) for names in edges.values())
    summary = ", ".join(f"{edge} {len(edges[edge])}" for edge in edges)
    print(f"pin order: {signals} signal ports ({summary}), {len(supplies)} supply pins left out")


if __name__ == "__main__":
    main()
