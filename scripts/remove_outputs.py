#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top module made internal wires.

Usage: remove_outputs.py NETLIST OUT TOP PORT...
"""
import re
import sys


class Failure(Exception):
    pass


def remove_outputs(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise Failure(f"no module {top}")
    end = re.compile(r"^endmodule\b", re.M).search(text, header.end())
    if not end:
        raise Failure(f"module {top} has no endmodule")

    # PORT LIST
    names = [name.strip() for name in header[1].split(",")]
    for port in ports:
        if port not in names:
            raise Failure(f"{port} is not a port of {top}")
    kept = [name for name in names if name not in ports]
    head = f"module {top} (" + ",\n    ".join(kept) + ");"

    # DECLARATIONS
    body = text[header.end():end.start()]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            raise Failure(f"{port} has {count} output declarations in {top}, expected 1")
    return text[:header.start()] + head + body + text[end.start():]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    netlist, out, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        handle.write(remove_outputs(text, top, ports))
    print(f"{out}: {', '.join(ports)} taken off the ports of {top}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"REMOVE OUTPUTS FAIL: {error}")
        sys.exit(1)
