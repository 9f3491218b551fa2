#!/usr/bin/env python3
"""Tabulate instance counts of the coefficient width study from synthesis results."""
import re
import sys
from pathlib import Path

FIELDS = ("cells", "registers", "area", "worst slack")
TARGET = 31000


def read_results(folder):
    path = Path(folder) / "results.txt"
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    values = {}
    for line in path.read_text().splitlines():
        for field in FIELDS:
            match = re.fullmatch(re.escape(field) + r" (-?[0-9.]+)", line.strip())
            if match:
                values[field] = float(match.group(1))
    missing = [field for field in FIELDS if field not in values]
    if missing:
        sys.exit(f"FAIL {path}: no {', '.join(missing)}")
    width = re.search(r"coef_(\d+)", str(folder))
    if not width:
        sys.exit(f"FAIL {folder}: no width in the folder name")
    return int(width.group(1)), values


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: coef_table.py SYNTH_FOLDER...")
    rows = sorted(read_results(folder) for folder in sys.argv[1:])
    nearest = min(rows, key=lambda row: abs(row[1]["cells"] - TARGET))[0]
    print(f"{'COEF_W':>6}  {'instances':>9}  {'registers':>9}  {'area um2':>10}  {'slack ns':>8}")
    for width, values in rows:
        mark = "  nearest" if width == nearest else ""
        print(f"{width:>6}  {values['cells']:>9.0f}  {values['registers']:>9.0f}  "
              f"{values['area']:>10.0f}  {values['worst slack']:>8.3f}{mark}")


if __name__ == "__main__":
    main()
