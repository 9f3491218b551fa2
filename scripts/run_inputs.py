#!/usr/bin/env python3
"""Check that files are those that a sign-off run read, by their checksums in its report.json.

Usage: run_inputs.py REPORT_JSON FILE[=NAME] ...

NAME is the file's name in the report's inputs, by default FILE itself.
"""
import hashlib
import json
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report_path = sys.argv[1]
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"views: no inputs in the sign-off report {report_path}: {error!r}")
        sys.exit(1)
    failed = False
    for argument in sys.argv[2:]:
        path, _, name = argument.partition("=")
        name = name or path
        if name not in inputs:
            print(f"views: the sign-off run {report_path} lists no input {name}")
            failed = True
            continue
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"views: {error}")
            failed = True
            continue
        if digest != inputs[name]:
            print(f"views: {path} is not the file that the sign-off run {report_path} read as {name}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
