#!/usr/bin/env python3
"""Compare the testbench's own lines in the logs of two sets of runs, run by run.

Usage:
  compare_bench_logs.py [--log FORMAT] REFERENCE_DIR CURRENT_DIR RUN ...
  compare_bench_logs.py --designs REFERENCE_JSON CURRENT_JSON

FORMAT names a run's log inside each folder, {run}.log by default; the
bench check of sign-off leaves run.test={run}.log. Only the lines that the
bench prints are compared (NOTE, FIGURE, SWITCH, RUN, BENCH and TRACE), so
the simulator's own messages, paths and times are left out. A run passes
when both logs exist, both hold a BENCH PASS or BENCH FAIL verdict, and
their bench lines are equal. The second form checks that two design
descriptions name the same sources and bench runs.
"""
import json
import os
import re
import sys

BENCH_LINE = re.compile(r"^(NOTE|FIGURE|SWITCH|RUN|BENCH|TRACE) ")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


class Failure(Exception):
    pass


def bench_lines(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if BENCH_LINE.match(line)]
    except OSError as error:
        raise Failure(f"no log {path}: {error.strerror}")
    if not any(VERDICT.match(line) for line in lines):
        raise Failure(f"{path} holds no BENCH PASS or BENCH FAIL line")
    return lines


def figures(lines):
    return [line for line in lines if line.startswith("FIGURE ")]


def first_difference(reference, current):
    for index, (old, new) in enumerate(zip(reference, current)):
        if old != new:
            return index
    return min(len(reference), len(current))


def compare_run(reference_dir, current_dir, log_format, run):
    name = log_format.format(run=run)
    reference = bench_lines(os.path.join(reference_dir, name))
    current = bench_lines(os.path.join(current_dir, name))
    if reference == current:
        print(f"{run}: equal, {len(current)} bench lines, {len(figures(current))} FIGURE lines")
        return True

    index = first_difference(reference, current)
    differing = sum(old != new for old, new in zip(reference, current)) + abs(len(reference) - len(current))
    print(f"{run}: differs, {differing} of {max(len(reference), len(current))} bench lines, "
          f"{len(reference)} in the reference and {len(current)} now")
    print(f"  first at line {index + 1}:")
    print(f"    reference: {reference[index] if index < len(reference) else '(none)'}")
    print(f"    now:       {current[index] if index < len(current) else '(none)'}")
    if figures(reference) == figures(current):
        print(f"  FIGURE lines equal ({len(figures(current))})")
    else:
        for old, new in zip(figures(reference), figures(current)):
            if old != new:
                print(f"  {old}  ->  {new.split()[-1]}")
        if len(figures(reference)) != len(figures(current)):
            print(f"  {len(figures(reference))} FIGURE lines in the reference, {len(figures(current))} now")
    return False


def compare_designs(reference_path, current_path):
    keys = [("files",), ("bench", "files"), ("bench", "plusargs")]
    try:
        with open(reference_path) as handle:
            reference = json.load(handle)
        with open(current_path) as handle:
            current = json.load(handle)
        same = True
        for key in keys:
            old, new = reference, current
            for part in key:
                old, new = old[part], new[part]
            if old != new:
                print(f"design descriptions differ in {'.'.join(key)}: {old} against {new}")
                same = False
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"BENCH LOGS FAIL: design descriptions not read: {error!r}")
        return 1
    if not same:
        print("BENCH LOGS FAIL: the runs of the reference would not use its own sources and runs")
        return 1
    print(f"design descriptions name the same sources and bench runs ({reference_path}, {current_path})")
    return 0


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--designs"] and len(arguments) == 3:
        return compare_designs(arguments[1], arguments[2])
    log_format = "{run}.log"
    if arguments[:1] == ["--log"] and len(arguments) > 1:
        log_format = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    reference_dir, current_dir, runs = arguments[0], arguments[1], arguments[2:]

    differing = []
    unread = []
    for run in runs:
        try:
            if not compare_run(reference_dir, current_dir, log_format, run):
                differing.append(run)
        except Failure as failure:
            print(f"{run}: {failure}")
            unread.append(run)
    if differing:
        print(f"BENCH LOGS DIFFER in {len(differing)} of {len(runs)} runs: {' '.join(differing)}")
    if unread:
        print(f"BENCH LOGS FAIL: {len(unread)} of {len(runs)} runs not compared: {' '.join(unread)}")
    if differing or unread:
        return 1
    print(f"BENCH LOGS EQUAL in all {len(runs)} runs ({reference_dir} against {current_dir})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
