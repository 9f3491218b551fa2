#!/usr/bin/env python3
"""The design description of a speed grade: design.json with its clock periods taken from that grade's column of the
grade table, which tclsh reads as the constraints do.

usage: grade_design.py GRADE DESIGN_JSON GRADE_TABLE OUT_JSON
       grade_design.py --check GRADE DESIGN_JSON GRADE_TABLE COMMITTED_JSON
"""

import difflib
import json
import os
import re
import subprocess
import sys
import tempfile

LISTING = 'source [lindex $argv 0]\nforeach {figure value} $grade_figures { puts "$figure $value" }\n'


def fail(message):
    print(f"GRADE DESIGN FAIL: {message}")
    sys.exit(1)


def grade_figures(grade, table):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as listing:
        listing.write(LISTING)
        listing.flush()
        try:
            result = subprocess.run(["tclsh", listing.name, table], env=dict(os.environ, GRADE=grade),
                                    capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"tclsh did not read {table}: {error}")
    if result.returncode != 0:
        fail(f"tclsh stopped on {table}: {result.stderr.strip()}")
    figures = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(\w+) ([0-9.]+)", line)
        if not match:
            fail(f"unparsed line from {table}: {line!r}")
        figures[match[1]] = float(match[2])
    return figures


def describe(grade, design_path, table):
    figures = grade_figures(grade, table)
    design = json.load(open(design_path))
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            figure = "core_period"
        elif re.fullmatch(r"bclk[0-3]", clock["port"]):
            figure = "branch_period"
        else:
            fail(f"the grade table gives no period for clock {clock['port']} of {design_path}")
        if figure not in figures:
            fail(f"{table} has no {figure} for grade {grade}")
        clock["period_ns"] = figures[figure]
        clock["target_ns"] = figures[figure]
    return json.dumps(design, indent=2) + "\n"


def main():
    arguments = sys.argv[1:]
    check = arguments[:1] == ["--check"]
    if check:
        arguments = arguments[1:]
    if len(arguments) != 4:
        sys.exit(__doc__)
    grade, design_path, table, out_path = arguments
    text = describe(grade, design_path, table)
    if not check:
        with open(out_path, "w") as out:
            out.write(text)
        print(f"grade design: {out_path} written for grade {grade}")
        return
    try:
        committed = open(out_path).read()
    except OSError as error:
        fail(str(error))
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True), out_path, "generated"))
        fail(f"{out_path} is not what {design_path} and {table} give for grade {grade}")
    print(f"GRADE DESIGN PASS: {out_path} is current for grade {grade}")


if __name__ == "__main__":
    main()
