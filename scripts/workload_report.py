#!/usr/bin/env python3
"""Workload run of the testbench, for the hand-off.

Usage:
  workload_report.py arguments DESIGN_JSON NETLIST OUT.f
  workload_report.py report LOG LIMITS_TOML NETLIST OUT.rst
"""
import hashlib
import json
import re
import subprocess
import sys
import textwrap
import tomllib

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
SWITCH = re.compile(
    r"^SWITCH (\d+) cycle (\d+) slot (\d+) old ([0-7]) new ([0-7]) (restored|rescaled) shift (-?\d+) "
    r"latency (\d+|-) before (\d+) at (-\d+) after (\d+) at (\d+)$")

# Figures in the order of the specification's table, with their meaning.
MEANINGS = {
    "cycles_per_symbol": "mean core cycles between outputs while every buffer holds data",
    "latency_cycles": "deskew output to decision ports, cycles",
    "latency_spread_cycles": "largest minus smallest latency, cycles",
    "error_to_write_cycles": "slicer error register to the first bank write, cycles",
    "profile_switches": "profile switches in the run",
    "workload_cycles": "core cycles of the run",
    "lost_symbols": "sent symbols that never reach the output",
    "repeated_symbols": "symbols that reach the output twice",
    "tag_errors": "outputs whose tag is not the tag sent",
}


class Failure(Exception):
    pass


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no commit to name: {error}")
    return head + (" with local changes" if dirty else "")


# ARGUMENTS
# The bench files and the workload run's plusargs from the design file, with
# the first clock's period added last, as the bench is run at sign-off.
def arguments(design_path, netlist, out_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    runs = [entry for entry in bench.get("plusargs", []) if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise Failure(f"{design_path}: {len(runs)} bench runs with +test=workload, expected 1")
    if not bench.get("files") or not bench.get("top"):
        raise Failure(f"{design_path}: the bench has no files or no top")
    period = design["clocks"][0]["period_ns"]
    lines = [netlist] + bench["files"] + runs[0].split() + [f"+period_ns={period:g}"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"workload run: {bench['top']} {runs[0]} +period_ns={period:g} on {netlist}")


# LOG
def read_log(path):
    figures, switches, verdicts = {}, [], []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("FIGURE"):
                match = FIGURE.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed figure line '{line}'")
                if match[1] in figures:
                    raise Failure(f"{path}:{number}: figure {match[1]} printed twice")
                figures[match[1]] = float(match[2])
            elif line.startswith("SWITCH"):
                match = SWITCH.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed switch line '{line}'")
                fields = match.groups()
                switches.append({
                    "number": int(fields[0]), "cycle": int(fields[1]), "slot": int(fields[2]),
                    "old": int(fields[3]), "new": int(fields[4]), "kind": fields[5], "shift": int(fields[6]),
                    "latency": None if fields[7] == "-" else int(fields[7]),
                    "before": int(fields[8]), "before_at": int(fields[9]),
                    "after": int(fields[10]), "after_at": int(fields[11]),
                })
            elif line.startswith("BENCH"):
                verdicts.append(line)
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise Failure(f"{path}: the run did not end in BENCH PASS ({verdicts[-3:] or 'no BENCH line'})")
    return figures, switches


# LIMITS
# Each bench figure has a goal bench_NAME with a min or a max in the limits file.
def read_limits(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    found = {}
    for goal in limits.get("goal", []):
        name = goal.get("figure", "")
        if not name.startswith("bench_"):
            continue
        bounds = {key: goal[key] for key in ("min", "max") if key in goal}
        if len(bounds) != 1:
            raise Failure(f"{path}: goal {name} has no single min or max")
        found[name[len("bench_"):]] = bounds
    if not found:
        raise Failure(f"{path}: no bench goal")
    return found


def number(value):
    return f"{value:,.3f}" if value != int(value) else f"{int(value):,}"


def report(log_path, limits_path, netlist, out_path):
    figures, switches = read_log(log_path)
    limits = read_limits(limits_path)
    missing = sorted(set(limits) - set(figures))
    unlimited = sorted(set(figures) - set(limits))
    if missing:
        raise Failure(f"{log_path}: no FIGURE line for {', '.join(missing)}")
    if unlimited:
        raise Failure(f"{log_path}: no limit in {limits_path} for {', '.join(unlimited)}")

    failures = []
    rows = []
    for name in list(MEANINGS) + sorted(set(figures) - set(MEANINGS)):
        if name not in figures:
            continue
        value = figures[name]
        (side, bound), = limits[name].items()
        met = value <= bound if side == "max" else value >= bound
        if not met:
            failures.append(f"{name} {number(value)} against {side} {number(bound)}")
        rows.append((name, MEANINGS.get(name, ""), number(value), f"{side} {number(bound)}", "met" if met else "MISSED"))

    # SWITCHES
    if [entry["number"] for entry in switches] != list(range(1, len(switches) + 1)):
        raise Failure(f"{log_path}: switch lines are not numbered 1 to {len(switches)}")
    if len(switches) != figures["profile_switches"]:
        raise Failure(f"{log_path}: {len(switches)} switch lines for profile_switches {number(figures['profile_switches'])}")
    latency_bound = limits["latency_cycles"].get("max")
    for entry in switches:
        around = [entry["before"], entry["after"]] + ([entry["latency"]] if entry["latency"] is not None else [])
        if any(value != figures["latency_cycles"] for value in around):
            failures.append(f"switch {entry['number']}: latency {around} around it, not the run's {number(figures['latency_cycles'])}")
        if latency_bound is not None and max(around) > latency_bound:
            failures.append(f"switch {entry['number']}: latency {max(around)} over {number(latency_bound)}")
        if entry["old"] == entry["new"]:
            failures.append(f"switch {entry['number']}: profile {entry['old']} to itself")
    cycles = [entry["cycle"] for entry in switches]
    if cycles != sorted(cycles) or any(cycle > figures["workload_cycles"] for cycle in cycles):
        failures.append("switch cycles out of order or past the end of the run")

    # WRITE
    width = [max(len(row[column]) for row in rows + [("figure", "meaning", "value", "limit", "verdict")]) for column in range(5)]

    def table(lines, widths):
        rule = "  ".join("=" * size for size in widths)
        text = [rule]
        for index, line in enumerate(lines):
            text.append("  ".join(cell.ljust(size) for cell, size in zip(line, widths)).rstrip())
            if index == 0:
                text.append(rule)
        text.append(rule)
        return text

    title = "Singida-DC workload run"
    text = [title, "=" * len(title), ""]
    paragraph = (
        f"Generated by make views from the testbench's workload run (commit {commit()}). The run drove the "
        f"hand-off netlist ``{netlist}`` (sha256 {sha256(netlist)[:16]}) with the kit's cell models without "
        "delays and the bench's own SRAM model. The bench compares every output and every bank write with the "
        "reference model, and its log gives the figures below. The limits are those of the specification's "
        f"goals in ``{limits_path}``.")
    text += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    text += table([("figure", "meaning", "value", "limit", "verdict")] + rows, width)
    text += ["", "Profile switches", "----------------", ""]
    paragraph = (
        "Cycles count from the end of the core reset, as workload_cycles does, and give the switch set at the "
        "decision ports. A switch restores the new profile's snapshot, or rescales the old one by the difference "
        "of tap shifts. The latency columns give the switch set (``-`` where the bench did not measure it) and "
        "the nearest measured set before and after, with its distance in cycles.")
    text += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    switch_rows = [("switch", "cycle", "slot", "profile", "taps", "shift", "latency", "before", "after")]
    for entry in switches:
        switch_rows.append((
            str(entry["number"]), f"{entry['cycle']:,}", str(entry["slot"]), f"{entry['old']} to {entry['new']}",
            entry["kind"], str(entry["shift"]), "-" if entry["latency"] is None else str(entry["latency"]),
            f"{entry['before']} ({entry['before_at']})", f"{entry['after']} (+{entry['after_at']})"))
    widths = [max(len(row[column]) for row in switch_rows) for column in range(len(switch_rows[0]))]
    text += table(switch_rows, widths)
    text += [""]
    if failures:
        text += ["Verdict: FAIL, " + "; ".join(failures) + "."]
    else:
        text += [f"Verdict: every figure within its limit, and {len(switches)} switches each at the run's latency."]
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")

    print(f"workload report: {out_path}")
    for row in rows:
        print(f"  {row[0]:<24} {row[2]:>10}  {row[3]:<12} {row[4]}")
    if failures:
        print("WORKLOAD REPORT FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"WORKLOAD REPORT PASS: {len(rows)} figures, {len(switches)} switches")


def main():
    try:
        if sys.argv[1:2] == ["arguments"] and len(sys.argv) == 5:
            arguments(*sys.argv[2:])
        elif sys.argv[1:2] == ["report"] and len(sys.argv) == 6:
            report(*sys.argv[2:])
        else:
            raise SystemExit(__doc__)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"WORKLOAD REPORT FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
