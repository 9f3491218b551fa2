#!/usr/bin/env python3
"""Show that the placed-design checks fail on damaged inputs.

Each case damages a copy of the placed DEF or of the functional SDC, runs the
check on it and expects exit status 1 with the named item failing.
Usage: flow_check_cases.py DEF SDC OUT_DIR
"""
import os
import re
import subprocess
import sys
from pathlib import Path

LEFS = os.environ["LEFS"]
LIBS = os.environ["LIBS"]


def unmatched_constraint(sdc_text):
    return sdc_text + "\nset_false_path -to [get_ports no_such_port]\n"


def missing_branch_clocks(sdc_text):
    damaged, count = re.subn(r"^\s*create_clock -name bclk\$branch.*$", "", sdc_text, flags=re.M)
    if count != 1:
        raise SystemExit("FAIL case setup: no bclk create_clock line in the SDC")
    return damaged


def overlapping_macro(def_text):
    placement = re.compile(r"(- u_bank(\d)\\/u_macro RM_\S+ \+ (?:FIXED|FIRM|PLACED) \( )(\d+) (\d+)( \) \w+)")
    spots = {match.group(2): match for match in placement.finditer(def_text)}
    if "0" not in spots or "1" not in spots:
        raise SystemExit("FAIL case setup: bank macros not found in the DEF")
    first = spots["0"]
    second = spots["1"]
    moved = f"{second.group(1)}{first.group(3)} {first.group(4)}{second.group(5)}"
    return def_text.replace(second.group(0), moved)


def mirrored_macro(def_text):
    damaged, count = re.subn(r"(- u_bank1\\/u_macro RM_\S+ \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \) )N ",
                             r"\1FS ", def_text)
    if count != 1:
        raise SystemExit("FAIL case setup: u_bank1 not placed N in the DEF")
    return damaged


def floating_supply(def_text):
    start = def_text.index("SPECIALNETS")
    match = re.compile(r"\( (\S+) VDD \)").search(def_text, start)
    while match and match.group(1) == "PIN":
        match = re.compile(r"\( (\S+) VDD \)").search(def_text, match.end())
    if not match:
        raise SystemExit("FAIL case setup: no VDD connection in the DEF")
    return def_text[:match.start()] + def_text[match.end():]


CASES = [
    # name, damaged input, damage, script, expected failing item
    ("unmatched_constraint", "sdc", unmatched_constraint, "check_flow.tcl", "sdc/matched"),
    ("missing_branch_clocks", "sdc", missing_branch_clocks, "check_flow.tcl", "timing/endpoints"),
    ("overlapping_macro", "def", overlapping_macro, "check_flow.tcl", "macros/overlap"),
    ("floating_supply", "def", floating_supply, "check_flow.tcl", "supply/pins"),
    ("mirrored_macro", "def", mirrored_macro, "check_floorplan.tcl", "macros/u_bank1/orient"),
]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: flow_check_cases.py DEF SDC OUT_DIR")
    def_path, sdc_path, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    originals = {"def": def_path.read_text(), "sdc": sdc_path.read_text()}
    missed = 0
    for name, kind, damage, script, item in CASES:
        inputs = {"def": def_path, "sdc": sdc_path}
        inputs[kind] = out / f"{name}.{kind}"
        inputs[kind].write_text(damage(originals[kind]))
        env = dict(os.environ, DEF=str(inputs["def"].resolve()), SDC=str(inputs["sdc"].resolve()),
                   LEFS=LEFS, LIBS=LIBS, STAGE="placed", FLOW_CONFIG="flow/config.mk")
        result = subprocess.run(["openroad", "-no_splash", "-exit", f"scripts/{script}"], env=env,
                                capture_output=True, text=True, timeout=1200)
        log = out / f"{name}.log"
        log.write_text(result.stdout + result.stderr)
        caught = result.returncode == 1 and re.search(rf"^FAIL {re.escape(item)}\b", result.stdout, re.M)
        print(f"{'CAUGHT' if caught else 'MISSED'} {name}: {script} exit {result.returncode}, expected FAIL {item}")
        missed += not caught
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
