#!/usr/bin/env python3
"""Compare the delay arcs of the block's slow and fast timing views.

Usage: compare_views.py SLOW.lib FAST.lib CELL PINS.txt
"""
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]|\S')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text, path):
    """Nested groups as (name, args, attributes, children)."""
    items = tokens(text)
    position = 0

    def fail(message):
        raise SystemExit(f"{path}: {message} near token {position}")

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            fail("unexpected end of file")
        item = items[position]
        if expected is not None and item != expected:
            fail(f"expected {expected!r}, found {item!r}")
        position += 1
        return item

    def group_body(name, args):
        attributes, children = {}, []
        while True:
            if position >= len(items):
                fail(f"group {name} is not closed")
            if items[position] == "}":
                take("}")
                return (name, args, attributes, children)
            key = take()
            if items[position] == ":":
                take(":")
                value = []
                while items[position] != ";":
                    value.append(take())
                take(";")
                attributes[key] = " ".join(value).strip('"')
            elif items[position] == "(":
                take("(")
                inner = []
                while items[position] != ")":
                    inner.append(take())
                take(")")
                inner = [item.strip('"') for item in inner if item != ","]
                if position < len(items) and items[position] == "{":
                    take("{")
                    children.append(group_body(key, inner))
                else:
                    if position < len(items) and items[position] == ";":
                        take(";")
                    attributes.setdefault(key, inner)
            else:
                fail(f"unexpected {items[position]!r} after {key}")

    take()
    take("(")
    args = []
    while items[position] != ")":
        args.append(take().strip('"'))
    take(")")
    take("{")
    library = group_body("library", args)
    if position != len(items):
        fail("text after the library group")
    return library


# Delays are compared at the smallest input slew and load of each table.
def first_value(table):
    values = table[2].get("values")
    if not values:
        raise SystemExit(f"table {table[0]} has no values")
    numbers = [float(number) for entry in values for number in entry.split(",")]
    return numbers[0]


def delay_arcs(path, cell_name):
    with open(path) as handle:
        library = parse(handle.read(), path)
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells named {cell_name}")
    pins, arcs = set(), {}

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            elif child[0] == "pin":
                pin = child[1][0]
                pins.add(pin)
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    attributes = timing[2]
                    # The model writes its early times in the groups with an sdf_cond.
                    side = "early" if "sdf_cond" in attributes else "late"
                    for table in timing[3]:
                        if table[0] in ("cell_rise", "cell_fall"):
                            key = (pin, attributes.get("related_pin", ""),
                                   attributes.get("timing_type", "combinational"), table[0], side)
                            if key in arcs:
                                raise SystemExit(f"{path}: arc {key} appears twice")
                            arcs[key] = first_value(table)

    visit(cells[0])
    return library[1][0], pins, arcs


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    slow_path, fast_path, cell, pin_list = sys.argv[1:]
    with open(pin_list) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    slow_library, slow_pins, slow_arcs = delay_arcs(slow_path, cell)
    fast_library, fast_pins, fast_arcs = delay_arcs(fast_path, cell)
    print(f"{slow_library}: {len(slow_pins)} pins, {len(slow_arcs)} delay tables")
    print(f"{fast_library}: {len(fast_pins)} pins, {len(fast_arcs)} delay tables")

    failed = False
    for name, pins in (("slow", slow_pins), ("fast", fast_pins)):
        if pins != listed:
            print(f"FAIL {name} view pins differ from {pin_list}: {sorted(pins ^ listed)[:10]}")
            failed = True
    if set(slow_arcs) != set(fast_arcs):
        print(f"FAIL delay arcs differ: {sorted(set(slow_arcs) ^ set(fast_arcs))[:10]}")
        failed = True
    common = sorted(set(slow_arcs) & set(fast_arcs))
    if not common:
        print("FAIL no delay arc to compare")
        failed = True

    def ratio(key):
        return fast_arcs[key] / slow_arcs[key] if slow_arcs[key] > 0 else float("inf")

    # Ratio of the fast delay to the slow one, worst first.
    ranked = sorted(common, key=ratio, reverse=True)
    print()
    print(f"{'pin':<22} {'from':<10} {'type':<20} {'table':<10} {'side':<6} {'slow ns':>8} {'fast ns':>8} {'ratio':>6}")
    shown = ranked[:6] + [key for key in ranked if key[0].startswith("out_valid")][:2]
    for key in shown:
        pin, related, kind, table, side = key
        print(f"{pin:<22} {related:<10} {kind:<20} {table:<10} {side:<6} "
              f"{slow_arcs[key]:8.3f} {fast_arcs[key]:8.3f} {ratio(key):6.2f}")
    slower = [key for key in common if fast_arcs[key] >= slow_arcs[key]]
    for key in slower[:10]:
        print(f"FAIL {' '.join(key)}: fast {fast_arcs[key]:.4f} ns is not below slow {slow_arcs[key]:.4f} ns")
    if slower:
        failed = True
    print()
    if failed:
        print(f"VIEWS COMPARE FAIL: {len(slower)} of {len(common)} fast delays not below slow")
        sys.exit(1)
    print(f"VIEWS COMPARE PASS: {len(common)} delay tables, fast below slow in each")


if __name__ == "__main__":
    main()
