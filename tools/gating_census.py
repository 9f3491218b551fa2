#!/usr/bin/env python3
"""Clock-gating census from the register record of a synthesis run.

Usage: gating_census.py [--def LAYOUT_DEF] REGISTERS_TSV OUT_RST [RUN]

Writes an RST page: registers behind an enable gate against all registers, by
unit, and every register group left without a gate, with its reason. RUN names
the synthesis run in the page. With --def, the spare flops and spare clock
gates that the layout adds are counted from the DEF's components. Fails on a
record or DEF it can't read.
"""
import argparse
import collections
import os
import re
import sys

DIVIDER_GATE = "u_axi_gate/u_cell"

# SPARE CELLS
SPARE_PREFIX = "spare_"
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
TIE_LOW_MASTER = re.compile(r"^sg13g2_tielo")
GATE_ENABLE_PIN = "GATE"


def unit_of(name):
    head = name.split("/")[0]
    return re.sub(r"\d+$", "", head) if head.startswith("u_") else "top"


def group_of(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\[\d+\]\.", ".", name)
    return re.sub(r"^(u_[a-z_]+?)\d+/", r"\1N/", name)


def reason_of(group, has_enable):
    if re.search(r"/stage[12]$", group):
        return "synchronizer stage"
    if group.endswith("pointer_gray"):
        return "Gray pointer, on a plain enable"
    if group == "axi_enable":
        return "clk_axi toggle, loads every cycle"
    if group == "u_registers/branch_enable":
        return "cleared by the deskew's decision, kept off a gate enable"
    if not has_enable:
        return "loads every cycle"
    return "enable shared by fewer than four bits"


def def_statements(path, section):
    """Token lists of the statements of one DEF section, or None without it."""
    statements = None
    tokens = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if statements is None:
                if words[0] == section:
                    statements = []
                continue
            if words[:2] == ["END", section]:
                return statements
            for word in words:
                if word == ";":
                    if tokens:
                        statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if statements is not None:
        sys.exit(f"CENSUS FAIL {path}: no END {section}")
    return None


def spare_census(path):
    components = def_statements(path, "COMPONENTS")
    if components is None:
        sys.exit(f"CENSUS FAIL {path}: no COMPONENTS section")
    masters = {}
    for tokens in components:
        if len(tokens) < 3 or tokens[0] != "-":
            sys.exit(f"CENSUS FAIL {path}: unparsed component: {' '.join(tokens[:6])}")
        masters[tokens[1]] = tokens[2]
    flops = sorted(name for name, master in masters.items()
                   if name.startswith(SPARE_PREFIX) and FLOP_MASTER.match(master))
    gates = sorted(name for name, master in masters.items()
                   if name.startswith(SPARE_PREFIX) and CLOCK_GATE_MASTER.match(master))
    if not flops or not gates:
        sys.exit(f"CENSUS FAIL {path}: {len(flops)} spare flops and {len(gates)} spare clock gates")
    groups = {name[len(SPARE_PREFIX):].split("_")[0] for name in flops + gates}

    # Enable of each spare gate
    nets = def_statements(path, "NETS")
    if nets is None:
        sys.exit(f"CENSUS FAIL {path}: no NETS section, spare gate enables unread")
    enable_net = {}
    tied_nets = set()
    for tokens in nets:
        position = 2
        while position + 2 < len(tokens) and tokens[position] == "(":
            instance, pin = tokens[position + 1], tokens[position + 2]
            if instance in gates and pin == GATE_ENABLE_PIN:
                enable_net[instance] = tokens[1]
            if TIE_LOW_MASTER.match(masters.get(instance, "")):
                tied_nets.add(tokens[1])
            position = tokens.index(")", position) + 1
    unread = [gate for gate in gates if gate not in enable_net]
    if unread:
        sys.exit(f"CENSUS FAIL {path}: no net on the enable of {', '.join(unread[:5])}")
    in_use = [gate for gate in gates if enable_net[gate] not in tied_nets]
    return flops, gates, groups, in_use


def main():
    parser = argparse.ArgumentParser(description="Clock-gating census from the register record of synthesis.")
    parser.add_argument("--def", dest="layout", metavar="LAYOUT_DEF",
                        help="placed or later DEF whose spare cells are counted")
    parser.add_argument("registers")
    parser.add_argument("output")
    parser.add_argument("run", nargs="?")
    arguments = parser.parse_args()
    run = f" of {arguments.run}" if arguments.run else ""
    total = collections.Counter()
    gated = collections.Counter()
    ungated = collections.defaultdict(lambda: [0, None])
    rows = 0
    with open(arguments.registers) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"CENSUS FAIL unparsed line: {line.strip()}")
            source, fate, instance, _pin, _polarity, detail = fields
            if fate != "kept":
                continue
            rows += 1
            unit = unit_of(source)
            total[unit] += 1
            gate = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else None
            if gate and gate != DIVIDER_GATE:
                gated[unit] += 1
                continue
            group = group_of(source)
            has_enable = "$_DFFE_" in instance or "$_SDFFE_" in instance
            entry = ungated[group]
            entry[0] += 1
            entry[1] = reason_of(group, has_enable)
    if rows == 0:
        sys.exit("CENSUS FAIL no kept registers in the record")
    spares = spare_census(arguments.layout) if arguments.layout else None

    lines = [
        "Clock-gating census",
        "===================",
        "",
        f"Generated by ``tools/gating_census.py`` from the register record of synthesis{run} ({os.path.basename(arguments.registers)}).",
        "A register counts as gated when an enable gate, inferred or in the RTL, drives its clock; the",
        "clk_axi divider gate alone does not count.",
        "",
    ]
    width = max(len(unit) for unit in total) + 2
    rule = "=" * width + "  =========  =========  ======="
    lines += [rule, "unit".ljust(width) + "  registers  gated      share", rule]
    for unit in sorted(total):
        share = 100.0 * gated[unit] / total[unit]
        lines.append(f"{unit.ljust(width)}  {total[unit]:>9,}  {gated[unit]:>9,}  {share:>6.1f}%")
    all_total = sum(total.values())
    all_gated = sum(gated.values())
    lines.append(f"{'all'.ljust(width)}  {all_total:>9,}  {all_gated:>9,}  {100.0 * all_gated / all_total:>6.1f}%")
    lines += [rule, "", "Ungated register groups", "-----------------------", ""]
    spare_group = "spare_NN_flop0, spare_NN_flop1"
    width = max(len(group) for group in list(ungated) + [spare_group]) + 2
    rule = "=" * width + "  ====  " + "=" * 40
    lines += [rule, "group (N: every copy)".ljust(width) + "  bits  reason", rule]
    for group in sorted(ungated, key=lambda name: (ungated[name][1], name)):
        bits, reason = ungated[group]
        lines.append(f"{group.ljust(width)}  {bits:>4}  {reason}")
    if spares:
        lines.append(f"{spare_group.ljust(width)}  {len(spares[0]):>4}  spare flop of the layout (see below)")
    lines += [rule, "", "Spare cells", "-----------", ""]

    if spares is None:
        lines += [
            "Spare cells were not counted. The layout adds them after synthesis, so the register record",
            "holds none, and no layout DEF was given to count them from.",
            "",
        ]
        summary = "spare cells not counted (no DEF)"
    else:
        flops, gates, groups, in_use = spares
        with_spares = all_total + len(flops)
        lines += [
            f"The spare cells are counted from the components of the layout ({os.path.basename(arguments.layout)}):",
            f"{len(groups)} groups with {len(flops)} spare flops and {len(gates)} spare clock gates, named ``{SPARE_PREFIX}NN_*``.",
            f"With the spare flops, {all_gated:,} of {with_spares:,} registers "
            f"({100.0 * all_gated / with_spares:.1f}%) are behind an enable gate.",
            "",
            "=================  =====  ============================================================",
            "cells              count  treatment",
            "=================  =====  ============================================================",
            f"spare flops        {len(flops):>5}  ungated: a metal-only change that uses one keeps its clock,",
            "                          and holds its value through the group's MUX2 where it needs",
            "                          an enable",
            f"spare clock gates  {len(gates) - len(in_use):>5}  on the clk_core tree, enable tied low",
        ]
        if in_use:
            lines.append(f"spare clock gates  {len(in_use):>5}  enable on a net of the design, taken into use by a change")
        lines += [
            "=================  =====  ============================================================",
            "",
            "The enables are read from the DEF's nets. Whether each spare clock pin sits on the clk_core",
            "tree is not read here.",
            "",
        ]
        if in_use:
            lines += ["Spare clock gates in use: " + ", ".join(f"``{gate}``" for gate in in_use) + ".", ""]
        summary = f"{len(flops)} spare flops ungated, {len(gates) - len(in_use)} of {len(gates)} spare clock gates tied off"
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))
    print(f"CENSUS {all_gated} of {all_total} registers behind an enable gate; {summary}")


if __name__ == "__main__":
    main()
