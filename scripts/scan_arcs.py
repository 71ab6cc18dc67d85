#!/usr/bin/env python3
"""Arcs of the shift-mode timing models on the 32 scan ports, beside the shift-mode slacks
of the sign-off run on the same layout, as a table for the release notes."""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_PORTS = [f"scan_in[{i}]" for i in range(CHAINS)] + [f"scan_out[{i}]" for i in range(CHAINS)]

# Shift-mode budgets of constraints/gharial_cce_shift.sdc (ps): period, uncertainty,
# and the delays outside the block, which count from the mean clock arrival
PERIOD = 10000.0
SETUP_UNCERTAINTY = 40.0
HOLD_UNCERTAINTY = 10.0
OUTSIDE_MAX = 2000.0
OUTSIDE_MIN = 0.0


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path):
    """For each pin its timing groups: related pin, type, and the tables by name with their
    axes."""
    text = Path(path).read_text()
    if not re.search(r"^\s*cell\s*\(", text, re.M):
        raise LibertyError(f"{path}: no cell")

    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        axes = {}
        for number in ("1", "2"):
            variable = re.search(rf"variable_{number}\s*:\s*(\w+)", body)
            index = re.search(rf'index_{number}\s*\(\s*"([^"]*)"', body)
            if variable and index:
                axes[variable.group(1)] = numbers(index.group(1))
        templates[name] = list(axes.items())

    pins = {}
    pin = None
    group = None
    table = None
    for line in text.splitlines():
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin = match.group(1)
            pins[pin] = []
            group = None
        elif pin and re.match(r"\s*timing\s*\(\s*\)", line):
            group = {"related": None, "type": "combinational", "tables": {}}
            pins[pin].append(group)
        elif group is not None and (match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)):
            group["related"] = match.group(1)
        elif group is not None and (match := re.match(r"\s*timing_type\s*:\s*(\w+)", line)):
            group["type"] = match.group(1)
        elif group is not None and (match := re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)", line)):
            if match.group(2) != "scalar" and match.group(2) not in templates:
                raise LibertyError(f"{path}: pin {pin}: unknown template {match.group(2)}")
            table = {"axes": templates.get(match.group(2), []), "values": []}
            group["tables"][match.group(1)] = table
        elif table is not None and "values" in line:
            table["values"] = numbers(line.split("values", 1)[1])
            if line.rstrip().endswith("\\"):
                continue
            table = None
        elif table is not None and table["values"] and line.strip().startswith('"'):
            table["values"] += numbers(line)
            if not line.rstrip().endswith("\\"):
                table = None
    return pins


def interpolate(axis, value):
    """Index below and weight for a value on an axis, extrapolating linearly past its ends."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def look_up(table, point):
    """Value of a table of one or two axes at the point given by variable name."""
    axes = table["axes"]
    values = table["values"]
    if not axes:
        return values[0]
    if len(axes) == 1:
        (name, axis), = axes
        at, weight = interpolate(axis, point[name])
        return values[at] + weight * (values[at + 1] - values[at]) if len(axis) > 1 else values[0]
    (name_1, axis_1), (name_2, axis_2) = axes
    if len(values) != len(axis_1) * len(axis_2):
        raise LibertyError(f"table of {len(values)} values on axes of {len(axis_1)} and {len(axis_2)}")
    row, weight_row = interpolate(axis_1, point[name_1])
    column, weight_column = interpolate(axis_2, point[name_2])

    def at(i, j):
        return values[i * len(axis_2) + j]

    low = at(row, column) + weight_column * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + weight_column * (at(row + 1, column + 1) - at(row + 1, column))
    return low + weight_row * (high - low)


def arc(pins, port, kind, early, point):
    """The least (early) or greatest (late) value of the arcs of one kind on a port against
    clk, over both data edges and every group, or None when the view has no such arc. A view
    may give early and late delays in groups of their own, so they are told apart by value."""
    groups = [group for group in pins.get(port, []) if group["related"] == "clk" and group["type"] == kind]
    values = [look_up(table, point) for group in groups for table in group["tables"].values()]
    if not values:
        return None
    return min(values) if early else max(values)


def read_slacks(folder, corner):
    """Worst shift-mode slack (ps) of each scan port and check at one corner of a sign-off
    run, and the clock latency (ps) of the register that the port budgets count from."""
    path = Path(folder) / "timing" / "shift" / corner / "sta.tsv"
    if not path.is_file():
        raise LibertyError(f"{path}: missing; run the sign-off command with the slack check")
    slacks = {}
    reference = None
    with open(path, newline="") as file:
        for row in csv.reader(file, delimiter="\t"):
            if row[0] == "reference" and row[1] == "clk":
                reference = float(row[3]) * 1000.0
            elif row[0] == "slack":
                kind, slack, end, start = row[2], float(row[4]) * 1000.0, row[5], row[6]
                port = end if kind.startswith("output") else start
                check = "setup" if kind.endswith("setup") else "hold" if kind.endswith("hold") else None
                if port in SCAN_PORTS and check:
                    slacks[port, check] = min(slack, slacks.get((port, check), slack))
    if reference is None:
        raise LibertyError(f"{path}: no reference register for clk")
    return slacks, reference


def view_slacks(pins, port, reference):
    """The port's setup and hold arcs, each with the slack that it gives with the shift-mode
    budgets counted, like the SDC's, from the reference register's clock latency; None for
    an arc that the view lacks. The views are written without drivers, so the arcs are read
    at zero slew and at the SDC's load."""
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": 5.0}
    found = {}
    if port.startswith("scan_in"):
        setup = arc(pins, port, "setup_rising", False, point)
        hold = arc(pins, port, "hold_rising", False, point)
        if setup is not None:
            found["setup"] = (setup, PERIOD - SETUP_UNCERTAINTY - reference - OUTSIDE_MAX - setup)
        if hold is not None:
            found["hold"] = (hold, reference + OUTSIDE_MIN - hold - HOLD_UNCERTAINTY)
        return found
    late = arc(pins, port, "rising_edge", False, point)
    early = arc(pins, port, "rising_edge", True, point)
    if late is not None:
        found["setup"] = (late, PERIOD - SETUP_UNCERTAINTY + reference - OUTSIDE_MAX - late)
    if early is not None:
        found["hold"] = (early, early - reference + OUTSIDE_MIN - HOLD_UNCERTAINTY)
    return found


def table(title, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append(rule)
    lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="shift-mode Liberty view at SS")
    parser.add_argument("--fast", required=True, help="shift-mode Liberty view at FF")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    lines = [".. Generated by scripts/scan_arcs.py from the shift views and a sign-off run. Do not edit.", ""]
    missing = []
    spread = []
    for corner, view in (("SS", arguments.slow), ("FF", arguments.fast)):
        try:
            pins = read_liberty(view)
            slacks, reference = read_slacks(arguments.signoff, corner)
        except (OSError, LibertyError) as error:
            print(f"FAIL {error}")
            return 1
        rows = []
        for port in SCAN_PORTS:
            found = view_slacks(pins, port, reference)
            row = [f"``{port}``"]
            for check in ("setup", "hold"):
                if check not in found:
                    missing.append(f"{check} arc of {port} in {view}")
                    row += ["no arc", "", f"{slacks[port, check]:.1f}" if (port, check) in slacks else "none"]
                    continue
                value, from_view = found[check]
                if (port, check) not in slacks:
                    missing.append(f"sign-off {check} slack of {port} at {corner}")
                    row += [f"{value:.1f}", f"{from_view:.1f}", "none"]
                    continue
                row += [f"{value:.1f}", f"{from_view:.1f}", f"{slacks[port, check]:.1f}"]
                spread.append((corner, port.split("[")[0], check, from_view - slacks[port, check]))
            rows.append(row)
        lines += table(f"Scan-port arcs of the shift view at {corner} and shift-mode slacks of the sign-off run (ps); "
                       f"budgets from the reference register at {reference:.1f} ps",
                       ["port", "setup arc", "setup from view", "setup sign-off",
                        "hold arc", "hold from view", "hold sign-off"], rows)

    groups = {}
    for corner, ports, check, difference in spread:
        groups.setdefault((corner, ports, check), []).append(difference)
    summary = [[corner, f"``{ports}``", check, f"{min(values):.1f}", f"{max(values):.1f}"]
               for (corner, ports, check), values in groups.items()]
    lines += table("Slack from the view less the sign-off slack (ps)",
                   ["corner", "ports", "check", "least", "most"], summary)
    Path(arguments.output).write_text("\n".join(lines))

    for (corner, ports, check), values in groups.items():
        print(f"{corner} {ports} {check}: view less sign-off {min(values):.1f} to {max(values):.1f} ps")
    for item in missing:
        print(f"missing: {item}")
    arcs = len(SCAN_PORTS) * 4
    print(f"{'FAIL' if missing else 'PASS'} scan-port arcs: {arcs - sum(' arc of ' in item for item in missing)} of {arcs} "
          f"in the two views, {arcs - sum('slack of' in item for item in missing)} of {arcs} sign-off slacks")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
