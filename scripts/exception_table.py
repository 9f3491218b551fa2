#!/usr/bin/env python3
"""Table of the timing exceptions of a sign-off run and the endpoints each covers.

Usage: exception_table.py REPORT_JSON OUT.rst RUN_COMMIT [COMMAND]

report.json gives the totals (timed_endpoints, and excepted_endpoints under
the check 'exceptions'); the rows come from the audit of each mode beside it
(timing/MODE/CORNER/audit.tsv, lines 'covers COMMAND SITE COUNT'), and must
add up to those totals. RUN_COMMIT is the commit that the run was made from;
every source file that report.json lists must equal its copy there. The run's
folder is named by its path from the project root, so it must lie inside the
project (build/ may link to it).
"""
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

SITE = re.compile(r"^(.+):(\d+)$")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def section(data, *keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            raise Failure(f"report.json has no {'/'.join(keys)}")
        data = data[key]
    return data


# AUDITS
# One audit a mode, at the mode's first corner, where sign-off counts the
# exceptions.
def audits(run_dir):
    timing = os.path.join(run_dir, "timing")
    if not os.path.isdir(timing):
        raise Failure(f"{timing} is missing")
    found = {}
    for mode in sorted(os.listdir(timing)):
        paths = [os.path.join(timing, mode, corner, "audit.tsv") for corner in sorted(os.listdir(os.path.join(timing, mode)))]
        paths = [path for path in paths if os.path.exists(path)]
        if len(paths) != 1:
            raise Failure(f"mode {mode} has {len(paths)} audits, expected 1")
        found[mode] = paths[0]
    if not found:
        raise Failure(f"{timing} holds no mode")
    return found


def read_audit(path):
    covers, timed = [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "covers":
                if len(fields) != 4 or not fields[3].isdigit() or not fields[1].startswith("set_"):
                    raise Failure(f"{path}:{number}: unparsed covers line '{line.rstrip()}'")
                sites = fields[2].split("|")
                for site in sites:
                    if not SITE.match(site):
                        raise Failure(f"{path}:{number}: unparsed site '{site}'")
                covers.append((fields[1], sites, int(fields[3])))
            elif fields[0] == "timed":
                if len(fields) != 2:
                    raise Failure(f"{path}:{number}: unparsed timed line '{line.rstrip()}'")
                timed.add(fields[1])
    return covers, timed


# SDC TEXT
# The run's SDC paths may be those of another checkout: a path is taken by the
# part that report.json lists among its inputs, and the file must be the one
# that the run read.
class Sources:
    def __init__(self, inputs):
        self.inputs = inputs
        self.files = {}

    def lines(self, path):
        relative = next((name for name in self.inputs if path == name or path.endswith("/" + name)), None)
        if relative is None:
            raise Failure(f"{path} is not among the run's inputs")
        if relative not in self.files:
            if sha256(relative) != self.inputs[relative]:
                raise Failure(f"{relative} has changed since the sign-off run")
            with open(relative) as handle:
                self.files[relative] = handle.read().split("\n")
        return relative, self.files[relative]

    def command(self, site, name):
        path, line = SITE.match(site).groups()
        relative, lines = self.lines(path)
        index = int(line) - 1
        if index >= len(lines) or not re.match(rf"\s*{name}\b", lines[index]):
            raise Failure(f"{relative}:{line} is not a {name} command")
        text = lines[index].strip()
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1].rstrip() + " " + lines[index].strip()
        return relative, int(line), text, self.reason(lines, int(line) - 1, text)

    @staticmethod
    def reason(lines, index, text):
        given = re.search(r'-comment\s+"([^"]*)"', text) or re.search(r"-comment\s+\{([^}]*)\}", text)
        if given:
            return given[1]
        trailing = re.search(r";\s*#\s*(.+)$", text)
        if trailing:
            return trailing[1]
        # The comment above the block of commands that holds the line; a
        # section label in capitals is not part of it.
        above = index - 1
        while above >= 0 and lines[above].strip() and not lines[above].strip().startswith("#"):
            above -= 1
        comment = []
        while above >= 0 and lines[above].strip().startswith("#"):
            words = lines[above].strip().lstrip("#").strip()
            if words and words != words.upper():
                comment.insert(0, words)
            above -= 1
        return " ".join(comment)


# RUN
# The path is kept relative, so that the table names no folder of one machine.
# abspath keeps links, so a run linked under build/ is named there.
def project_path(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    if relative == ".." or relative.startswith(".." + os.sep):
        raise Failure(f"{path} lies outside the project; link it under build/ and name it there")
    return relative


# Inputs under build/ are outputs of the flow, and every other one is a source.
def check_commit(run_commit, inputs):
    try:
        short = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "--verify", f"{run_commit}^{{commit}}"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no commit {run_commit}: {error}")
    sources = sorted(name for name in inputs if not name.startswith("build/"))
    if not sources:
        raise Failure("report.json lists no source file")
    for name in sources:
        try:
            text = subprocess.run(["git", "-C", ROOT, "show", f"{short}:{name}"], capture_output=True, check=True).stdout
        except (OSError, subprocess.CalledProcessError) as error:
            raise Failure(f"{name} is not in commit {short}: {error}")
        if hashlib.sha256(text).hexdigest() != inputs[name]:
            raise Failure(f"{name} of the run differs from its copy at commit {short}")
    return len(sources), short


def cell(text):
    return text.replace("|", "\\|").replace("*", "\\*").replace("`", "\\`")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    report_path, out_path, run_commit = sys.argv[1:4]
    command = sys.argv[4] if len(sys.argv) == 5 else f"scripts/exception_table.py {report_path} {out_path} {run_commit}"
    run_dir = os.path.dirname(report_path) or "."
    run_path = project_path(run_dir)
    with open(report_path) as handle:
        report = json.load(handle)
    excepted = section(report, "checks", "exceptions", "figures", "excepted_endpoints", "value")
    timed_total = section(report, "figures", "timed_endpoints")
    verdict = section(report, "verdict")
    own_status = section(report, "checks", "exceptions", "status")
    failed = [name for name, check in section(report, "checks").items() if check.get("status") in ("fail", "error")]
    inputs = section(report, "inputs")
    source_count, run_commit = check_commit(run_commit, inputs)

    sources = Sources(inputs)
    rows, by_mode = [], {}
    timed_count = 0
    for mode, path in audits(run_dir).items():
        covers, timed = read_audit(path)
        timed_count += len(timed)
        grouped = {}
        for name, sites, count in covers:
            key = (name, tuple(sites))
            calls, endpoints = grouped.get(key, (0, 0))
            grouped[key] = (calls + 1, endpoints + count)
        for (name, sites), (calls, endpoints) in grouped.items():
            relative, line, text, reason = sources.command(sites[0], name)
            called = [SITE.match(site).groups() for site in sites[1:]]
            place = f"{os.path.basename(relative)}:{line}" + "".join(f", from :{number}" for _, number in called)
            rows.append((mode, place, text, reason, calls, endpoints))
        by_mode[mode] = (sum(count for _, _, count in covers), len(timed))

    total = sum(row[5] for row in rows)
    if total != excepted:
        raise Failure(f"the audits cover {total} endpoints, report.json's excepted_endpoints is {excepted}")
    if timed_count != timed_total:
        raise Failure(f"the audits time {timed_count} endpoints, report.json's timed_endpoints is {timed_total}")

    # WRITE
    title = "Timing exceptions of the sign-off run"
    text = [title, "=" * len(title), ""]
    digest = next((digest for name, digest in inputs.items() if name.endswith(".def")), "not recorded")[:16]
    outcome = f"{verdict}" + (f", failed by the check{'s' if len(failed) > 1 else ''} {', '.join(failed)}" if failed else "")
    paragraphs = [
        f"Generated by ``{command}`` from the sign-off run of a clean checkout of commit {run_commit}, kept in "
        f"``{run_path}``, on the layout whose DEF has sha256 {digest}. Each of the {source_count} source files "
        f"that the run lists equals its copy at that commit, and the constraint files equal those of this "
        f"commit. The run's verdict was {outcome}. Its exceptions check gave {own_status}.",
        "The figures are those that sign-off counts at the first corner of each mode, where an endpoint under two "
        "exceptions counts for both. A line in a loop counts once for each time it was run, and its calling line "
        "follows it.",
        f"The exceptions cover {total:,} of the {timed_total:,} endpoints timed in all modes "
        f"({100 * total / timed_total:.1f}%).",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, 100, break_on_hyphens=False) + [""]
    rule = "=======  ===============  =================="
    text += [rule, "mode     timed endpoints  excepted endpoints", rule]
    for mode, (covered, timed) in by_mode.items():
        text.append(f"{mode:<7}  {timed:>15,}  {covered:>18,}")
    text += [f"{'all':<7}  {timed_total:>15,}  {total:>18,}", rule, ""]
    text += [".. list-table::", "   :header-rows: 1", "   :widths: 8 14 36 34 6 8", "",
             "   * - mode", "     - SDC line", "     - command", "     - reason", "     - runs", "     - endpoints"]
    for mode, place, command_text, reason, calls, endpoints in rows:
        text += [f"   * - {mode}", f"     - {cell(place)}", f"     - ``{command_text}``", f"     - {cell(reason) or '(none)'}",
                 f"     - {calls}", f"     - {endpoints:,}"]
    with open(out_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"{len(rows)} exception lines in {len(by_mode)} modes cover {total:,} of {timed_total:,} timed endpoints")
    print(f"EXCEPTION TABLE PASS: {out_path}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"EXCEPTION TABLE FAIL: {error}")
        sys.exit(1)
