#!/usr/bin/env python3
"""Targets against results for the release notes, from the sign-off report and the logs of the
project's own measurements, as a reStructuredText table. The clock periods and the targets are
those of the part that the design file and the sign-off run name (the 800 MHz part or a speed
grade)."""

import argparse
import json
import os
import re
import sys
import tomllib

import design_period


class Missing(Exception):
    pass


class Sources:
    def __init__(self, report_path, measure):
        with open(report_path) as handle:
            self.report = json.load(handle)
        self.report_path = report_path
        self.measure = measure
        self.logs = {}

    def figure(self, name):
        figures = self.report.get("figures", {})
        if name not in figures:
            raise Missing(f"{self.report_path} has no figure {name}")
        return figures[name]

    def check(self, name):
        checks = self.report.get("checks", {})
        if name not in checks:
            raise Missing(f"{self.report_path} has no check {name}")
        return checks[name]

    def status(self, name):
        return {"pass": "met", "fail": "missed"}.get(self.check(name)["status"], self.check(name)["status"])

    def notes(self, name):
        return self.check(name).get("notes", [])

    def log(self, name):
        """Figures ('NAME value' lines) and the verdict of one measurement log."""
        if name not in self.logs:
            path = os.path.join(self.measure, f"{name}.log")
            if not os.path.exists(path):
                raise Missing(f"{path} is missing")
            values = {}
            verdict = None
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and re.fullmatch(r"[A-Za-z_]+", fields[0]):
                        values[fields[0]] = fields[1]
                    if line.startswith(("PASS ", "FAIL ")):
                        verdict = "met" if line.startswith("PASS") else "missed"
                    if line.startswith("clock tree "):
                        values["clock_tree_mw"] = fields[2:5]
            if verdict is None:
                raise Missing(f"{path} has no PASS or FAIL line")
            self.logs[name] = (values, verdict)
        return self.logs[name]

    def value(self, log, name):
        values, verdict = self.log(log)
        if name not in values:
            raise Missing(f"{log}.log has no figure {name}")
        return values[name]


# Full-load standard-cell power at TT on the released workload, in mW, by sign-off level: the
# 800 MHz part's target of release 1.1 (specification, section Budgets) and the 900 MHz grade's
# (architecture, section Release 1.3)
FULL_LOAD_TT_MW = {"gharial_cce": 12.9, "gharial_cce_900": 14.6}


def measured_period(measure):
    """The period of the power measurement: its workload window is 2,000 cycles."""
    path = os.path.join(measure, "power.log")
    with open(path) as handle:
        match = re.search(r"^workload_window_ns ([0-9.]+) ([0-9.]+) ", handle.read(), re.M)
    if not match:
        raise Missing(f"{path} has no workload window")
    return (float(match.group(2)) - float(match.group(1))) / 2000


def clock_limit(limits, name, mode):
    """The locked limits' entry of one clock in one mode."""
    for clock in limits.get("timing", {}).get("clock", []):
        if clock["name"] == name and mode in clock["modes"]:
            return clock
    raise Missing(f"the limits have no clock {name} in mode {mode}")


def rows(sources, limits, period):
    """(target, limit, result, status) for each target of the specification."""
    ps = lambda name: f"{1000 * sources.figure(name):+.1f} ps"
    core = clock_limit(limits, "clk", "func")
    shift = clock_limit(limits, "clk", "shift")
    table = []
    table.append(("core clock, SS 0.63 V 100 C, 5% OCV",
                  f"{period:g} ns, {1000 * core['uncertainty_ns'][1]:.0f} ps setup uncertainty",
                  f"setup slack {ps('setup_slack_func_SS_ns')}", sources.status("slack")))
    hold = min(sources.figure(f"hold_slack_func_{corner}_ns") for corner in ("SS", "TT", "FF"))
    table.append(("hold, SS, TT and FF", f"{1000 * core['uncertainty_ns'][0]:.0f} ps uncertainty",
                  f"hold slack {1000 * hold:+.1f} ps", sources.status("slack")))
    shift_hold = min(sources.figure(f"hold_slack_shift_{corner}_ns") for corner in ("SS", "TT", "FF"))
    table.append(("scan shift mode", f"{shift['period_ns']:g} ns",
                  f"setup {sources.figure('setup_slack_shift_SS_ns'):+.2f} ns, hold {1000 * shift_hold:+.1f} ps",
                  sources.status("slack")))
    table.append(("ACK to update latency", "at most 30 cycles",
                  f"{sources.figure('bench_latency_max_cycles'):.0f} cycles", sources.status("goals")))
    table.append(("second event on a connection", "at most 26 cycles after the first",
                  f"{sources.figure('bench_repeat_gap_max_cycles'):.0f} cycles", sources.status("goals")))
    rate = [goal["min"] for goal in limits.get("goal", []) if goal["figure"] == "bench_events_per_us" and "min" in goal]
    if not rate:
        raise Missing("the limits have no goal on bench_events_per_us")
    table.append(("throughput", f"{max(rate):.0f} events per us", f"{sources.figure('bench_events_per_us'):.0f} per us",
                  sources.status("goals")))

    clock, clock_status = sources.log("clock_report")
    table.append(("clk insertion, skew", "at most 350 ps, 80 ps",
                  f"{sources.value('clock_report', 'clk_insertion_min_ps')} to "
                  f"{sources.value('clock_report', 'clk_insertion_max_ps')} ps, skew "
                  f"{sources.value('clock_report', 'clk_skew_ps')} ps", clock_status))
    table.append(("ctl_clk insertion, skew", "at most 420 ps, 80 ps",
                  f"{sources.value('clock_report', 'ctl_clk_insertion_min_ps')} to "
                  f"{sources.value('clock_report', 'ctl_clk_insertion_max_ps')} ps, skew "
                  f"{sources.value('clock_report', 'ctl_clk_skew_ps')} ps", clock_status))

    mix, mix_status = sources.log("cell_mix")
    table.append(("SLVT share", "at most 25% of cells", f"{float(sources.value('cell_mix', 'slvt_share_pct')):.1f}%",
                  mix_status))
    table.append(("flops behind clock gates", "at least 90%",
                  f"{float(sources.value('cell_mix', 'gated_flop_share_pct')):.1f}%", mix_status))

    power, power_status = sources.log("power")
    for corner, label in (("SS", "SS 0.63 V 100 C"), ("TT", "TT 0.7 V 25 C")):
        full = float(sources.value("power", f"full_{corner}_mw"))
        idle_ratio = float(sources.value("power", f"idle_ratio_{corner}"))
        quarter_ratio = float(sources.value("power", f"quarter_ratio_{corner}"))
        table.append((f"idle power, {label}", "at most 15% of full load",
                      f"{float(sources.value('power', f'idle_{corner}_mw')):.2f} of {full:.2f} mW, "
                      f"{100 * idle_ratio:.1f}%", "met" if idle_ratio <= 0.15 and power_status == "met" else "missed"))
        table.append((f"quarter-load power, {label}", "at most 40% of full load",
                      f"{float(sources.value('power', f'quarter_{corner}_mw')):.2f} of {full:.2f} mW, "
                      f"{100 * quarter_ratio:.1f}%", "met" if quarter_ratio <= 0.40 and power_status == "met" else "missed"))

    table.append(("static IR drop", f"at most {limits['limits']['ir_drop_pct']}% per rail",
                  f"{sources.figure('ir_drop_pct'):.2f}% ({sources.figure('ir_drop_mv'):.2f} mV)",
                  sources.status("ir")))
    # Area goals of the locked limits and of the project's configuration (release 1.1); the
    # tightest bound of each figure stands in the table
    for figure, label in (("cell_area_um2", "placed standard-cell area"), ("die_area_um2", "die area")):
        bounds = [goal["max"] for goal in limits.get("goal", []) if goal["figure"] == figure and "max" in goal]
        if bounds:
            table.append((label, f"at most {min(bounds):,} um2", f"{sources.figure(figure):,.0f} um2",
                          "met" if sources.figure(figure) <= min(bounds) and sources.status("goals") == "met" else "missed"))
    full_tt = float(sources.value("power", "full_TT_mw"))
    level = sources.report.get("name")
    if level not in FULL_LOAD_TT_MW:
        raise Missing(f"no full-load power target for the sign-off level {level}")
    full_tt_max = FULL_LOAD_TT_MW[level]
    table.append(("full-load standard-cell power, TT", f"at most {full_tt_max} mW", f"{full_tt:.2f} mW",
                  "met" if full_tt <= full_tt_max and power_status == "met" else "missed"))
    ceiling = limits["cells"]
    placed = sources.figure("placed_cells")
    table.append(("cells", f"at most {ceiling:,} placed", f"{placed:,.0f} placed, "
                  f"{sources.figure('synth_cells'):,.0f} synthesized",
                  "met" if placed <= ceiling and sources.status("size") == "met" else "missed"))
    windows = [note for note in sources.notes("drc") if "windows" in note]
    drc_text = f"{sources.figure('drc_violations'):.0f} markers"
    if windows:
        match = re.search(r"(\d+) of the die's (\d+) windows", windows[0])
        if match:
            drc_text += f" on {match.group(1)} of {match.group(2)} windows"
    table.append(("DRC", "no marker beyond a stock block's", drc_text, sources.status("drc")))
    table.append(("LVS, routing", "no open or short", f"LVS {sources.check('lvs')['status']}, "
                  f"{sources.figure('router_violations'):.0f} router violations",
                  "met" if sources.status("lvs") == "met" and sources.status("routing") == "met" else "missed"))
    table.append(("pin order", "the published order in the LEF",
                  f"{sources.value('check_pin_order', 'pins_lef')} pins, "
                  f"{sources.value('check_pin_order', 'pins_wrong_edge')} on another edge, "
                  f"{sources.value('check_pin_order', 'pins_out_of_order')} out of order",
                  sources.log("check_pin_order")[1]))
    table.append(("LEF abstract", "equal to the final DEF",
                  f"{sources.value('check_lef', 'pins_differing')} of {sources.value('check_lef', 'lef_pins')} pins "
                  f"and {sources.value('check_lef', 'obstructions_differing')} of "
                  f"{sources.value('check_lef', 'obstruction_layers')} obstruction layers differ",
                  sources.log("check_lef")[1]))
    return table


def rst_table(table, title):
    headings = ("target", "limit", "measured", "status")
    widths = [max(len(headings[column]), *(len(row[column]) for row in table)) for column in range(len(headings))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in table:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def config_goals(path, seen):
    """The goals of a configuration and of the files it includes, each file read once."""
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    goals = list(config.get("goal", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        goals.extend(config_goals(name, seen))
    return goals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file of the part, which gives the period")
    parser.add_argument("--report", default="build/signoff/gharial_cce/report.json")
    parser.add_argument("--measure", default="build/measure")
    parser.add_argument("--limits", default="signoff/gharial_cce.limits.toml")
    parser.add_argument("--config", default="signoff/gharial_cce.toml")
    parser.add_argument("--output", help="reStructuredText table for the release notes")
    arguments = parser.parse_args()

    try:
        sources = Sources(arguments.report, arguments.measure)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        limits.setdefault("goal", []).extend(config_goals(arguments.config, {arguments.limits}))
        period = design_period.period_ns(arguments.design)
        periods = {arguments.limits: clock_limit(limits, "clk", "func")["period_ns"],
                   arguments.report: sources.figure("period_clk_ns"),
                   os.path.join(arguments.measure, "power.log"): measured_period(arguments.measure)}
        table = rows(sources, limits, period)
        verdict = sources.report["verdict"]
    except (Missing, OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError, SystemExit) as error:
        print(f"error: {error}")
        print("FAIL release figures: an input is missing or unreadable")
        return 1

    # The locked limits, the sign-off run and the power measurement must be of the design
    # file's period
    print(f"period_ns {period:g}")
    mismatched = [f"{value:g} ns in {source}" for source, value in periods.items() if abs(value - period) > 0.0005]
    if mismatched:
        print(f"FAIL release figures: the clock period differs from {period:g} ns of {arguments.design} "
              f"in {'; '.join(mismatched)}")
        return 1

    for row in table:
        print(" | ".join(row))
    print(f"signoff_verdict {verdict}")
    if arguments.output:
        lines = [f".. Generated by scripts/release_figures.py from {arguments.report} and {arguments.measure}."
                 " Do not edit.", ""]
        lines += rst_table(table, f"Targets and results (sign-off verdict {verdict})")
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {arguments.output}")
    missed = [row[0] for row in table if row[3] != "met"]
    if verdict != "PASS" or missed:
        print(f"FAIL release figures: verdict {verdict}, {len(missed)} targets not met")
        return 1
    print("PASS release figures: every target met and the sign-off run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
