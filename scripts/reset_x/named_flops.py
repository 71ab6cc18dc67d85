#!/usr/bin/env python3
"""Instances of named flops in a gate-level netlist, one a line.

    named_flops.py NETLIST NAME...

A name is an instance, or a register named as in the RTL, whose flop synthesis writes with a
suffix such as $_DFF_P_. Each name must match exactly one flop (a cell with CLK and QN pins).
"""

import re
import sys


def read_cells(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pattern = r"^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\((.*?)\);"
    for master, name, body in re.findall(pattern, text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name] = (master, set(re.findall(r"\.(\w+)\s*\(", body)))
    return cells


def main(arguments):
    if len(arguments) < 2:
        print("usage: named_flops.py NETLIST NAME...", file=sys.stderr)
        return 2
    cells = read_cells(arguments[0])
    faults = []
    found = []
    for name in arguments[1:]:
        name = name.lstrip("\\")
        if name in cells:
            matches = [name]
        else:
            matches = sorted(cell for cell in cells if cell.startswith(name + "$"))
        if len(matches) != 1:
            listed = ", ".join(matches[:4]) or "no instance"
            faults.append(f"{name}: {len(matches)} instances match ({listed})")
            continue
        master, pins = cells[matches[0]]
        if not {"CLK", "QN"} <= pins:
            faults.append(f"{name}: {matches[0]} ({master}) is not a flop with CLK and QN")
            continue
        found.append(matches[0])
    for fault in faults:
        print(f"FAIL named flop {fault}", file=sys.stderr)
    if faults:
        return 1
    for instance in found:
        print(instance)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
