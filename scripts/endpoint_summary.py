#!/usr/bin/env python3
"""Tables of the endpoint report (scripts/endpoint_report.tcl): setup slack by unit, by pipeline
stage and by kind, the flavour what-if with its leakage, and the port paths against their budgets.
Fails when a report file or section is missing or empty."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT_GROUPS = [
    ("ack_inputs", "ack_valid, ack_data inputs"),
    ("ack_ready", "ack_ready output"),
    ("upd_outputs", "upd_valid, upd_data outputs"),
    ("upd_ready", "upd_ready input"),
    ("upd_ready_credit0", "upd_ready to lane 0's credit return"),
    ("upd_ready_credit1", "upd_ready to lane 1's credit return"),
    ("axi_inputs", "AXI inputs"),
    ("axi_outputs", "AXI outputs"),
    ("scan_en", "scan_en"),
    ("scan_en_flops", "scan_en to the scan flops"),
    ("scan_en_gates", "scan_en to the clock-gate enables"),
    ("scan_in", "scan_in"),
    ("scan_out", "scan_out"),
    ("resets", "rst_n, ctl_rst_n"),
]

LANE_MODULES = ["cce_lane", "cce_cubic", "cce_bbr"]
INSTANCE_MODULE = {"u_cubic": "cce_cubic", "u_bbr": "cce_bbr"}

# Registers whose stage neither their name nor their gate's enable gives, from the RTL's
# comments and the specification's stage plan: (module, register or gate, stage of the path)
NAMED_STAGES = [
    ("cce_cubic", "congestion_cwnd", 3),   # holds a congestion event in s4 and s5
    ("cce_cubic", "congestion_scale", 3),
    ("cce_cubic", "congestion_bank", 3),
    ("cce_cubic", "u_congestion_gate", 3),
    ("cce_bbr", "u_mul_pacing", (15, 16)),  # pacing and bdp multiplies, s15-s16
    ("cce_bbr", "u_mul_bdp", (15, 16)),
    ("cce_bbr", "u_mul_window", (17, 18)),  # window-gain multiply, s17-s18
    ("cce_bbr", "rate_large", 13),         # rate registered in s13, from the divider's s12
    ("cce_bbr", "rate_low", 13),
    ("cce_bbr", "u_rate_gate", 13),
    ("cce_cubic", "out_cwnd", 22),         # s22: new window
    ("cce_cubic", "u_result_gate", 22),
    ("cce_lane", "write_select", 3),       # slot pointers, each moving with its stage
    ("cce_lane", "floor_select", 6),
    ("cce_lane", "target_select", 8),
    ("cce_lane", "sample_select", 14),
    ("cce_lane", "read_select", 23),
]


def fail(message):
    print(f"FAIL endpoint report: {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()
            if line and not line.startswith("#")]
    if not rows:
        fail(f"{path} is empty")
    return rows


def localparams(text, known):
    values = dict(known)
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = int(eval(expression, {}, dict(values)))
        except Exception:
            pass
    return values


def stage_index(expression, params):
    expression = expression.strip()
    if re.fullmatch(r"\d+", expression):
        return int(expression)
    if expression in params:
        return params[expression]
    return None


def module_rules(rtl, name, package):
    """Stage of the path into each register and clock gate of one module, as far as the RTL
    gives it: a name suffix _sN (the register holds its event from sN, so its input is the
    logic of s(N-1)); a valid vector indexed by stage (bit k holds in sk); a clock gate enabled
    by such a bit (its registers load at the end of that stage); a multiplier whose product
    has a suffix _sN (first stage s(N-2), product s(N-1))."""
    text = (rtl / f"{name}.sv").read_text()
    params = localparams(text, package)
    vectors = {name for low, name in re.findall(r"logic\s+\[\s*\w+(?:\s*[-+]\s*\d+)?\s*:\s*(\d+)\s*\]\s+(\w+_valid)\s*;", text)
               if int(low) >= 2}
    rules = {}

    for gate, enable, clock in re.findall(
            r"cce_icg\s*#\(\.\w+\(\w+\)\)\s*(u_\w+)\s*\(\s*\.clk\(clk\),\s*\.enable\(([^)]*)\),"
            r"\s*\.test_enable\(scan_en\),\s*\.gated_clk\((\w+)\)", text):
        match = re.fullmatch(r"(\w+)\[(\w+)\]", enable.strip())
        stage = None
        if match and match.group(1) in vectors:
            stage = stage_index(match.group(2), params)
        if stage is None:
            continue
        rules[gate] = stage
        block = re.search(r"always_ff\s*@\(posedge\s+" + clock + r"\)\s*begin(.*?)\n\s*end\b", text, re.S)
        if block:
            for register in re.findall(r"(\w+)\s*(?:\[[^\]]*\])?\s*<=", block.group(1)):
                rules.setdefault(register, stage)

    for multiplier, product in re.findall(r"cce_mul\s*#\([^;]*?\)\s*(u_\w+)\s*\((?:[^;]*?)\.product\((\w+)\)", text, re.S):
        match = re.search(r"_s(\d+)$", product)
        if match:
            rules[multiplier] = (int(match.group(1)) - 2, int(match.group(1)) - 1)
    return rules, vectors


def stage_table(rtl):
    package = localparams((rtl / "cce_pkg.sv").read_text(), {})
    table = {}
    for module in LANE_MODULES:
        table[module] = module_rules(rtl, module, package)
    # Where a register has both a suffix and a gate enabled by a stage bit, the two must agree.
    for module, (rules, vectors) in table.items():
        for name, stage in rules.items():
            match = re.search(r"_s(\d+)$", name)
            if match and stage != int(match.group(1)) - 1:
                fail(f"{module}.{name}: its gate gives s{stage}, its name s{int(match.group(1)) - 1}")
    for module, name, stage in NAMED_STAGES:
        table[module][0][name] = stage
    return table


def clean(name):
    return name.replace("\\", "")


def unit_of(instance):
    if "." not in instance:
        return "(top)"
    parts = instance.split(".")
    if re.fullmatch(r"u_lane\d", parts[0]) and len(parts) > 2:
        second = re.sub(r"\[\d+\]$", "", parts[1])
        return f"{parts[0]}.{second}"
    return parts[0]


def stage_of(instance, table):
    """Pipeline stage of the path into a register or clock gate of a lane, or a label."""
    parts = instance.split(".")
    if not re.fullmatch(r"u_lane\d", parts[0]) or len(parts) < 2:
        return None
    rest = parts[1:]
    top = rest[0]
    if top == "u_issue" or top == "u_inflight":
        return "s0"
    if top == "u_commit":
        return "s23"
    if top.startswith("g_slot"):
        return "slot buffer"
    if re.fullmatch(r"u_(state|filter)_ram\d", top):
        return "SRAM (s1 read, s24 write)"
    # carried register n of BBR is loaded at the end of stage 3 + 2n
    match = re.fullmatch(r"g_carried\[(\d+)\]", rest[1]) if top == "u_bbr" and len(rest) > 1 else None
    if match:
        return f"s{3 + 2 * int(match.group(1))}"
    if top == "u_div":
        if len(rest) > 1 and rest[1].startswith("normal"):
            return "divider 0"
        match = re.match(r"g_stage\[(\d+)\]", rest[1]) if len(rest) > 1 else None
        if match:
            return f"divider {match.group(1)}"
        if len(rest) > 1 and rest[1].startswith("out_"):
            return "divider 9"
        return "divider control"
    if top in INSTANCE_MODULE:
        module = INSTANCE_MODULE[top]
        names = rest[1:]
    else:
        module = "cce_lane"
        names = rest
    rules, vectors = table[module]
    leaf = re.sub(r"\$.*$", "", names[0]) if names else ""
    base = re.sub(r"\[\d+\]$", "", leaf)
    if base in rules:
        stage = rules[base]
        if isinstance(stage, tuple):
            inner = names[1] if len(names) > 1 else ""
            first = any(inner.startswith(key) for key in ("low_product", "high_product", "partial_valid", "u_partial_gate"))
            stage = stage[0] if first else stage[1]
        return f"s{stage}"
    match = re.search(r"_s(\d+)(?:_gate)?$", base)
    if match:
        return f"s{int(match.group(1)) - 1}"
    match = re.fullmatch(r"(\w+_valid)\[(\d+)\]", leaf)
    if match and match.group(1) in vectors:
        return f"s{int(match.group(2)) - 1}"
    return None


def stage_key(stage):
    match = re.fullmatch(r"s(\d+)", stage)
    if match:
        return (0, int(match.group(1)), stage)
    match = re.fullmatch(r"divider (\d+)", stage)
    if match:
        return (1, int(match.group(1)), stage)
    return (2, 0, stage)


def value(text):
    return float(text) if text != "" else None


def group_rows(ends, key, margin):
    groups = defaultdict(list)
    for end in ends:
        label = key(end)
        if label is not None:
            groups[label].append(end)
    rows = []
    for label, members in groups.items():
        built = [end["built"] for end in members if end["built"] is not None]
        rvt = [end["rvt"] for end in members if end["rvt"] is not None]
        failing = [end for end in members if end["rvt"] is not None and end["rvt"] < 0]
        rows.append([
            label, len(members),
            sum(1 for slack in built if slack < 0), sum(1 for slack in built if slack < margin),
            f"{min(built):.1f}" if built else "-",
            len(failing), f"{min(rvt):.1f}" if rvt else "-",
            sum(1 for end in failing if end["lvt"] >= 0),
            sum(1 for end in failing if end["lvt"] < 0 <= end["slvt"]),
            sum(1 for end in failing if end["slvt"] < 0),
            f"{min(end['slvt'] for end in failing):.1f}" if failing else "-",
        ])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def port_row(label, path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"port path report {path} is missing or empty")
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        fail(f"{path} holds no path")
    worst = min(checks, key=lambda check: check["slack"])
    data = worst["source_path"]
    start = data[0]
    cells = {point["instance"] for point in data if point.get("instance")}
    cells -= {start.get("instance", ""), data[-1].get("instance", "")}
    budget = worst["required_time"] - start["arrival"]
    delay = worst["data_arrival_time"] - start["arrival"]
    return [label, f"{worst['slack'] * 1e12:.1f}", f"{budget * 1e12:.1f}", f"{delay * 1e12:.1f}",
            f"{worst['margin'] * 1e12:.1f}", len(cells), f"{start['pin']} -> {worst['endpoint']}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir", type=Path)
    parser.add_argument("stage")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    args = parser.parse_args()

    flavours = dict(row[:2] for row in read_tsv(args.report_dir / f"{args.stage}.flavours.tsv"))
    for key in ("leakage_margin_ps", "built_leakage_uw", "rvt_leakage_uw", "together_leakage_uw",
                "group_lvt_leakage_uw", "group_slvt_leakage_uw", "group_short_leakage_uw"):
        if key not in flavours:
            fail(f"flavour section lacks {key}")
    margin = float(flavours["leakage_margin_ps"])

    ends = []
    for row in read_tsv(args.report_dir / f"{args.stage}.endpoints.tsv"):
        pin, kind, built, rvt, lvt, slvt = row
        pin = clean(pin)
        instance = pin.rsplit("/", 1)[0] if kind != "port" else pin
        ends.append({"pin": pin, "kind": kind, "instance": instance, "built": value(built),
                     "rvt": value(rvt), "lvt": value(lvt), "slvt": value(slvt)})
    timed = [end for end in ends if end["built"] is not None]
    if not timed:
        fail("no timed endpoint")

    stages = stage_table(args.rtl)
    header = ["group", "ends", "<0", f"<{margin:.0f}", "worst", "RVT <0", "RVT worst",
              "LVT closes", "SLVT closes", "short", "SLVT worst"]

    print(f"Endpoint report of {args.stage}: {flavours.get('corner', '')}")
    print(f"{len(timed)} timed endpoints of {len(ends)}; margin {margin:.0f} ps (threshold plan at cts)")
    print(f"worst setup as built {flavours['built_worst_ps']} ps, all logic RVT {flavours['rvt_worst_ps']} ps")
    print()

    print("By unit")
    rows = group_rows(timed, lambda end: "ports" if end["kind"] == "port" else unit_of(end["instance"]), margin)
    print(table(header, sorted(rows, key=lambda row: row[0])))
    print()

    print("By kind")
    rows = group_rows(timed, lambda end: end["kind"], margin)
    print(table(header, sorted(rows, key=lambda row: row[0])))
    print()

    lane_ends = [end for end in timed if end["kind"] in ("data", "gate_enable", "sram")
                 and re.match(r"u_lane\d\.", end["instance"])]
    placed = {end["pin"]: stage_of(end["instance"], stages) for end in lane_ends}
    unplaced = [end for end in lane_ends if placed[end["pin"]] is None]
    print("By pipeline stage (both lanes; data, clock-gate enable and SRAM ends)")
    rows = group_rows(lane_ends, lambda end: placed[end["pin"]] or "no stage", margin)
    print(table(header, sorted(rows, key=lambda row: stage_key(row[0]))))
    print(f"stage_assigned {len(lane_ends) - len(unplaced)} of {len(lane_ends)} lane ends")
    print()

    print("Flavours and leakage at SS (uW)")
    rvt = float(flavours["rvt_leakage_uw"])
    built = float(flavours["built_leakage_uw"])
    rows = [["as built", "-", "-", f"{built:.1f}", f"{built - rvt:+.1f}", "-",
             f"R {flavours['built_cells_R']}, L {flavours['built_cells_L']}, SL {flavours['built_cells_SL']}"],
            ["all logic RVT", "-", "-", f"{rvt:.1f}", "0.0", f"{rvt - built:+.1f}", ""]]
    for group, label in (("lvt", "LVT on the cones of the ends LVT closes"),
                         ("slvt", "SLVT on the cones of the ends SLVT closes"),
                         ("short", "SLVT on the cones of the ends still short")):
        leakage = float(flavours[f"group_{group}_leakage_uw"])
        rows.append([label, flavours[f"group_{group}_ends"], flavours[f"group_{group}_cells"],
                     f"{leakage:.1f}", f"{leakage - rvt:+.1f}", f"{leakage - built:+.1f}", ""])
    together = float(flavours["together_leakage_uw"])
    rows.append(["all three together", "-", "-", f"{together:.1f}", f"{together - rvt:+.1f}",
                 f"{together - built:+.1f}",
                 f"R {flavours['together_cells_R']}, L {flavours['together_cells_L']}, "
                 f"SL {flavours['together_cells_SL']}; worst setup {flavours['together_worst_ps']} ps"])
    print(table(["case", "ends", "cells swapped", "leakage", "vs RVT", "vs built", "cells, worst"], rows))
    print()

    spots = [line.split("\t")[1].split() for line in (args.report_dir / f"{args.stage}.flavours.tsv").read_text().splitlines()
             if line.startswith("spot\t")]
    if spots:
        print("Single cones from RVT against the whole logic swapped (ps)")
        print(table(["endpoint", "flavour", "RVT", "whole logic", "cone alone"], spots))
        print()

    print("Port paths (ps): budget from the arrival at the start pin to the required time at the end")
    rows = [port_row(label, args.report_dir / f"{args.stage}.ports" / f"{name}.json") for name, label in PORT_GROUPS]
    print(table(["group", "slack", "budget", "delay", "setup", "cells", "start -> end"], rows))
    print()
    print(f"PASS endpoint report of {args.stage}: every section written")


if __name__ == "__main__":
    main()
