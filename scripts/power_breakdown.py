"""Where the load-independent power of gharial_cce goes: leakage by threshold flavour and by
unit, the idle clock network by level, and what else switches at idle. Called by
power_ratios.py with OpenSTA's power of every instance; all figures in mW."""

import collections
import re

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
CLOCK_PLACES = ("trunk", "below gate", "control trunk", "control below gate")
SPARE = re.compile(r"spare_\d\d_\d\d_[a-z0-9]+")


def flavour(cell_name):
    for suffix, name in FLAVOURS:
        if cell_name.endswith(suffix):
            return name
    return "macro"


def unit(instance):
    """The first level of the instance path; cells that the layout added carry none."""
    if SPARE.fullmatch(instance):
        return "(spare cells)"
    return instance.split(".", 1)[0] if "." in instance else "(layout buffers and top)"


def lane_unit(instance):
    """The unit inside a lane, the lanes added together."""
    parts = instance.split(".")
    if len(parts) > 2 and parts[0].startswith("u_lane"):
        return "lane." + parts[1]
    return None


def kind(instance, cell, network):
    place = network.place.get(instance)
    if SPARE.fullmatch(instance):
        return "spare cell"
    if instance in network.buffers:
        return f"clock buffer, {place}"
    if instance in network.gates:
        return f"clock gate, {place}"
    if instance in network.divider_gates:
        return "divider gate"
    if cell.flop:
        if place is None:
            return "flop, no clock"
        if "control" in place:
            return "flop, control clock"
        return "flop, gated" if network.flops.get(instance) else "flop, free-running clock"
    return "logic"


def table(title, header, rows):
    lines = [title, "  ".join(f"{text:>12}" if index else f"{text:<32}" for index, text in enumerate(header))]
    for row in rows:
        cells = []
        for index, value in enumerate(row):
            if index == 0:
                cells.append(f"{value:<32}")
            elif isinstance(value, float):
                cells.append(f"{value:>12.4f}")
            else:
                cells.append(f"{value:>12}")
        lines.append("  ".join(cells))
    return lines + [""]


def report(netlist, cells, network, powers, corners, tests):
    """powers[(test, corner)][instance] = (internal, switching, leakage) in W."""
    lines = []
    standard = {name: entry for name, entry in netlist.instances.items() if not cells[entry[0]].buses}
    idle, full = tests
    for corner in corners:
        leakage = powers[(full, corner)]
        by_flavour = collections.defaultdict(lambda: [0, 0.0])
        for name, (cell_name, _) in standard.items():
            entry = by_flavour[flavour(cell_name)]
            entry[0] += 1
            entry[1] += leakage[name][2] * 1000.0
        total = sum(entry[1] for entry in by_flavour.values())
        rows = [(name, by_flavour[name][0], by_flavour[name][1], 100.0 * by_flavour[name][1] / total,
                 1e6 * by_flavour[name][1] / max(1, by_flavour[name][0]))
                for name in ("LVT", "RVT", "SLVT") if name in by_flavour]
        rows.append(("all standard cells", sum(entry[0] for entry in by_flavour.values()), total, 100.0, 0.0))
        lines += table(f"Standard-cell leakage at {corner} by threshold flavour (full-load state)",
                       ("flavour", "cells", "mW", "share %", "nW a cell"), rows)

    corner = corners[0]
    leakage = powers[(full, corner)]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_lane_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell_name, _) in standard.items():
        value = leakage[name][2] * 1000.0
        group = flavour(cell_name)
        by_unit[unit(name)][group] += value
        by_unit[unit(name)]["cells"] += 1
        inner = lane_unit(name)
        if inner:
            by_lane_unit[inner][group] += value
            by_lane_unit[inner]["cells"] += 1
    for title, groups in ((f"Standard-cell leakage at {corner} by unit", by_unit),
                          (f"Standard-cell leakage at {corner} by unit of a lane, the lanes added together", by_lane_unit)):
        rows = []
        for name in sorted(groups, key=lambda key: -sum(groups[key][f] for f in ("LVT", "RVT", "SLVT"))):
            counts = groups[name]
            rows.append((name, int(counts["cells"]), counts["LVT"], counts["RVT"], counts["SLVT"],
                         counts["LVT"] + counts["RVT"] + counts["SLVT"]))
        lines += table(title, ("unit", "cells", "LVT mW", "RVT mW", "SLVT mW", "total mW"), rows)

    for corner in corners:
        at_idle = powers[(idle, corner)]
        at_full = powers[(full, corner)]
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell_name, _) in standard.items():
            group = groups[kind(name, cells[cell_name], network)]
            internal, switching, leak = at_idle[name]
            group[0] += 1
            group[1] += (internal + switching) * 1000.0
            group[2] += leak * 1000.0
            group[3] += sum(at_full[name][:2]) * 1000.0
        order = [f"clock buffer, {place}" for place in CLOCK_PLACES] + \
                [f"clock gate, {place}" for place in CLOCK_PLACES] + \
                ["divider gate", "flop, free-running clock", "flop, control clock", "flop, gated", "flop, no clock",
                 "spare cell", "logic"]
        rows = [(name, groups[name][0], groups[name][1], groups[name][2], groups[name][3])
                for name in order if name in groups]
        rows.append(("all standard cells", sum(group[0] for group in groups.values()),
                     sum(group[1] for group in groups.values()), sum(group[2] for group in groups.values()),
                     sum(group[3] for group in groups.values())))
        lines += table(f"Idle power at {corner} by clock level and cell kind (dynamic = internal + switching)",
                       ("kind", "cells", "idle dyn mW", "leakage mW", "full dyn mW"), rows)

    corner = corners[0]
    at_idle = powers[(idle, corner)]
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    for name, (cell_name, _) in standard.items():
        what = kind(name, cells[cell_name], network)
        if what.startswith(("clock", "divider")):
            continue
        value = sum(at_idle[name][:2]) * 1000.0
        column = 0 if what.startswith("flop") else 1
        by_unit[unit(name)][column] += value
    rows = [(name, values[0], values[1]) for name, values in
            sorted(by_unit.items(), key=lambda item: -(item[1][0] + item[1][1]))[:12]]
    lines += table(f"Idle dynamic power at {corner} besides the clock network, by unit (largest 12)",
                   ("unit", "flops mW", "logic mW"), rows)
    return lines
