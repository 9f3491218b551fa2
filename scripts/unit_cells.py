#!/usr/bin/env python3
"""Cells and cell area by unit, from a netlist that keeps the RTL's modules.

Usage: unit_cells.py TOP NETLIST LIBERTY...

Prints an RST table: for each instance of the top level, its module, the
cells it holds (all levels below it) and their area, with repeated units
summed. Fails on a netlist it can't read or a cell without a Liberty area.
"""
import collections
import functools
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "parameter"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_cells.py TOP NETLIST LIBERTY...")
    top = sys.argv[1]
    areas = liberty_areas(sys.argv[3:])
    modules = read_modules(sys.argv[2])
    if top not in modules:
        sys.exit(f"UNIT CELLS FAIL no module {top} in {sys.argv[2]}")

    @functools.lru_cache(maxsize=None)
    def content(module):
        cells, area = 0, 0.0
        for master, instance in modules[module]:
            if master in modules:
                sub_cells, sub_area = content(master)
                cells, area = cells + sub_cells, area + sub_area
            elif master in areas:
                cells, area = cells + 1, area + areas[master]
            else:
                sys.exit(f"UNIT CELLS FAIL no Liberty area for {master} ({module}/{instance})")
        return cells, area

    units = collections.OrderedDict()
    for master, instance in modules[top]:
        if master in modules:
            unit = re.sub(r"\d+$", "", instance)
            cells, area = content(master)
        else:
            unit = "top-level logic"
            cells, area = 1, areas.get(master)
            if area is None:
                sys.exit(f"UNIT CELLS FAIL no Liberty area for {master} ({instance})")
        entry = units.setdefault(unit, [master if master in modules else "", 0, 0, 0.0])
        entry[1] += 1
        entry[2] += cells
        entry[3] += area
    total_cells, total_area = content(top)
    if total_cells == 0:
        sys.exit("UNIT CELLS FAIL no cells read")

    width = max(len(unit) for unit in units) + 2
    module_width = max(len(entry[0]) for entry in units.values()) + 2
    rule = "=" * width + "  " + "=" * module_width + "  ======  ==========  ==========  ============"
    print(rule)
    print("unit".ljust(width) + "  " + "module".ljust(module_width) + "  copies  cells/copy  cells       area (um2)")
    print(rule)
    for unit, (module, copies, cells, area) in sorted(units.items(), key=lambda item: -item[1][2]):
        if unit == "top-level logic":
            copies_text, per_copy = "", ""
        else:
            copies_text, per_copy = f"{copies:>6}", f"{cells // copies:>10,}"
        print(f"{unit.ljust(width)}  {module.ljust(module_width)}  {copies_text:>6}  {per_copy:>10}  {cells:>10,}  {area:>12,.0f}")
    print(f"{'total'.ljust(width)}  {'':<{module_width}}  {'':>6}  {'':>10}  {total_cells:>10,}  {total_area:>12,.0f}")
    print(rule)


if __name__ == "__main__":
    main()
