#!/usr/bin/env python3
"""Standard-cell power of gharial_cce at idle, quarter and full load, from the bench's own activity,
at the slow corner of the targets (SS 0.63 V 100 C) and at the typical corner (TT 0.7 V 25 C).
The bench runs at the clock period of the design file, and each run's window must be 2,000 cycles."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import cell_models
import design_files
import design_period
import power_breakdown

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
IDLE_RATIO_MAX = 0.15
QUARTER_RATIO_MAX = 0.40
ANNOTATED_MIN = 0.95
WINDOW_CYCLES = 2000
WINDOW_TOLERANCE_PS = 1
TESTS = {"idle": "idle", "quarter": "quarter", "workload": "full"}
COMPONENTS = ("clock tree", "clock gates", "flops", "logic")
CORNERS = ("SS", "TT")


class Failure(Exception):
    pass


def write_filelist(netlist_path, netlist, cells, arguments, folder):
    """Cell models from Liberty, the netlist, the SRAM model and the bench, as one file list."""
    used = {cell for cell, connections in netlist.instances.values() if cell in cells and not cells[cell].buses}
    models = os.path.join(folder, "cells.sv")
    cell_models.write_models(cells, used, models)
    design = arguments.design_data
    files = [models, netlist_path] + [os.path.join(ROOT, path) for path in arguments.macro_model]
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in files:
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
    filelist = os.path.join(folder, "bench.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return filelist, design["bench"]["top"]


def run_plusargs(test):
    with open(os.path.join(ROOT, "tb", "runs.txt")) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == f"+test={test}":
                return words
    raise Failure(f"tb/runs.txt has no run +test={test}")


def bench_window(text, source, period_ns):
    """The activity window that a bench log prints, which must be 2,000 cycles of the period."""
    window = {}
    for name in ("window_start_ns", "window_end_ns"):
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if not match:
            raise Failure(f"{source} printed no {name}")
        window[name] = float(match.group(1))
    length = window["window_end_ns"] - window["window_start_ns"]
    expected = WINDOW_CYCLES * period_ns
    if abs(round(length * 1000) - round(expected * 1000)) > WINDOW_TOLERANCE_PS:
        raise Failure(f"{source}: the window lasts {length:.3f} ns, not {WINDOW_CYCLES} cycles of "
                      f"{period_ns:g} ns ({expected:.3f} ns)")
    return window


def simulate(arguments, filelist, top, folder, test):
    """The bench's run as it stands, which must pass, then again for the activity of its steady window."""
    plusargs = ["+verilator+seed+1"] + run_plusargs(test) + [f"+period_ns={arguments.period_ns:g}"]
    log_path = os.path.join(folder, f"{test}.log")
    environment = dict(os.environ, BENCH_FILELIST=filelist, BENCH_TOP=top, BENCH_LOG=log_path,
                       BENCH_PRECISION=arguments.precision)
    for name in ("ACTIVITY_FILE", "ACTIVITY_SCOPE", "ACTIVITY_FROM_NS", "ACTIVITY_TO_NS"):
        environment.pop(name, None)
    result = subprocess.run([arguments.bench_hook] + plusargs, env=environment, cwd=ROOT)
    text = open(log_path).read() if os.path.exists(log_path) else ""
    verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or verdict[-1:] != ["BENCH PASS"]:
        raise Failure(f"run {test} fails on the netlist; see {log_path}")
    window = bench_window(text, f"run {test}", arguments.period_ns)

    # The window's ends are clock edges, which lie on multiples of half the period; the bench
    # prints them to 1 ps, so they are put back on that grid before the activity run
    half = arguments.period_ns / 2
    edges = {name: round(value / half) * half for name, value in window.items()}
    for name, value in edges.items():
        if abs(value - window[name]) > 0.0006:
            raise Failure(f"run {test}: {name} {window[name]} is not on a clock edge")

    # The second run stops at the end of the window, so its own verdict is not read
    saif_path = os.path.join(folder, f"{test}_window.saif")
    if os.path.exists(saif_path):
        os.remove(saif_path)
    environment.update(BENCH_LOG=os.path.join(folder, f"{test}_window.log"), ACTIVITY_FILE=saif_path,
                       ACTIVITY_SCOPE=f"{top}.dut", ACTIVITY_FROM_NS=f"{edges['window_start_ns']:.6f}",
                       ACTIVITY_TO_NS=f"{edges['window_end_ns']:.6f}")
    subprocess.run([arguments.bench_hook] + plusargs, env=environment, cwd=ROOT)
    if not os.path.exists(saif_path):
        raise Failure(f"run {test} wrote no activity; see {environment['BENCH_LOG']}")
    return window, saif_path


def fix_saif(source, target, window):
    """Names as OpenSTA's reader finds them: dots and dollars plain, brackets escaped."""
    expected = round((window["window_end_ns"] - window["window_start_ns"]) * 1000)
    duration = None
    step_ps = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = re.match(r"\(TIMESCALE (\d+) (ps|fs)\)", line)
            if match:
                step_ps = int(match.group(1)) * (1.0 if match.group(2) == "ps" else 0.001)
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match and step_ps is not None:
                duration = int(match.group(1)) * step_ps
            writer.write(line.replace("\\.", ".").replace("\\$", "$"))
    if duration is None or abs(duration - expected) > 1:
        raise Failure(f"{source} lasts {duration} ps, the window {expected} ps")
    return round(duration)


def power_session(arguments, netlist_path, corner, saif_path, scope, instance_path, log_path):
    environment = dict(os.environ, NETLIST=netlist_path, SDC_FILE=arguments.sdc, PLATFORM_DIR=arguments.platform,
                       CORNER=corner,
                       SAIF_FILE=saif_path, SAIF_SCOPE=scope, INSTANCE_FILE=instance_path,
                       SPEF_FILE=arguments.spef or "")
    with open(log_path, "w") as log:
        result = subprocess.run([arguments.openroad, "-threads", "1", "-no_splash", "-exit",
                                 os.path.join(SCRIPTS, "power_report.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    text = open(log_path).read()
    if result.returncode != 0 or "PASS power report" not in text:
        raise Failure(f"the power report failed; see {log_path}")
    return text


def annotation(text):
    """Annotated and unannotated pin counts from the activity annotation report."""
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        return None
    return int(annotated.group(1)), int(unannotated.group(1))


def instance_powers(path):
    # The report leaves the escapes of instance names as they are, which JSON does not allow
    with open(path) as handle:
        entries = json.loads(handle.read().replace("\\", "\\\\"))
    return {design_files.plain(entry["name"]): (float(entry["internal"]), float(entry["switching"]),
                                                float(entry["leakage"])) for entry in entries}


def component(instance, cell, network):
    if cell.buses:
        return "sram"
    if instance in network.gates or instance in network.divider_gates:
        return "clock gates"
    if instance in network.buffers:
        return "clock tree"
    if cell.flop:
        return "flops"
    return "logic"


def measure(arguments, netlist_path):
    for path in [netlist_path, arguments.sdc, arguments.bench_hook] + ([arguments.spef] if arguments.spef else []):
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
    cells = design_files.read_liberty(design_files.kit_liberty(arguments.platform, "TT"))
    netlist = design_files.read_netlist(netlist_path, cells)
    network = design_files.clock_network(netlist, cells, "clk", [arguments.divider_gate])
    filelist, top = write_filelist(netlist_path, netlist, cells, arguments, arguments.build)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {test: pool.submit(simulate, arguments, filelist, top, arguments.build, test) for test in TESTS}
        windows = {test: future.result() for test, future in runs.items()}
    saifs = {}
    for test, (window, saif_path) in windows.items():
        saifs[test] = os.path.join(arguments.build, f"{test}.saif")
        duration = fix_saif(saif_path, saifs[test], window)
        print(f"{test}_window_ns {window['window_start_ns']:.3f} {window['window_end_ns']:.3f} ({duration} ps)")

    jobs = [(test, corner) for corner in arguments.corners for test in TESTS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = {job: pool.submit(power_session, arguments, netlist_path, job[1], saifs[job[0]], f"{top}/dut",
                                     os.path.join(arguments.build, f"{job[0]}_{job[1]}_instances.json"),
                                     os.path.join(arguments.build, f"{job[0]}_{job[1]}_power.log"))
                    for job in jobs}
        reports = {job: future.result() for job, future in sessions.items()}

    failures = []
    table = {}
    powers = {}
    for job, text in reports.items():
        test, corner = job
        counts = annotation(text)
        if counts is None:
            failures.append(f"{test} at {corner}: no activity annotation report")
        else:
            share = counts[0] / max(1, sum(counts))
            print(f"{test}_{corner}_pins_annotated_pct {100 * share:.1f}")
            if share < ANNOTATED_MIN:
                failures.append(f"{test} at {corner}: only {100 * share:.1f}% of pins carry the bench's activity")
        powers[job] = instance_powers(os.path.join(arguments.build, f"{test}_{corner}_instances.json"))
        # Dynamic power by component, and leakage apart
        sums = {name: [0.0, 0.0] for name in COMPONENTS + ("sram",)}
        for instance, (cell_name, connections) in netlist.instances.items():
            if instance not in powers[job]:
                raise Failure(f"{test} at {corner}: the power report has no {instance}")
            internal, switching, leakage = powers[job][instance]
            entry = sums[component(instance, cells[cell_name], network)]
            entry[0] += (internal + switching) * 1000.0
            entry[1] += leakage * 1000.0
        table[job] = sums
    lines = power_breakdown.report(netlist, cells, network, powers, arguments.corners, ("idle", "workload"))
    with open(os.path.join(arguments.build, "breakdown.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return table, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog: the final netlist, or the synthesized one")
    parser.add_argument("--design", required=True,
                        help="design file of the part (design.json, or a speed grade's), which gives the bench "
                             "files, the clock period and the functional SDC")
    parser.add_argument("--check-window", nargs="+", metavar="LOG",
                        help="only check the activity window of these bench logs against the design file's period")
    parser.add_argument("--spef", help="parasitics of the final layout")
    parser.add_argument("--platform", help="the kit's platform folder")
    parser.add_argument("--sdc", help="functional constraints (default: the design file's first SDC)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "measure", "power"))
    parser.add_argument("--bench-hook", default=os.path.join(ROOT, "tools", "bench_activity.sh"),
                        help="runs the bench on the netlist, with activity over a window when asked")
    parser.add_argument("--macro-model", action="append", default=None, help="behavioural model of a macro")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--divider-gate", default="u_clk_div.*")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS,
                        help="corners to report, each judged against the ratios; the first gives the breakdown")
    arguments = parser.parse_args()
    try:
        with open(arguments.design) as handle:
            arguments.design_data = json.load(handle)
        arguments.period_ns = design_period.period_ns(arguments.design)
        arguments.precision = design_period.precision(arguments.period_ns)[0]
    except (OSError, ValueError, KeyError, SystemExit) as error:
        print(f"error: {error}")
        print("FAIL power: no clock period in the design file")
        return 1
    print(f"period_ns {arguments.period_ns:g}")

    # The check alone, on logs of bench runs made elsewhere
    if arguments.check_window:
        failures = []
        for log_path in arguments.check_window:
            try:
                window = bench_window(open(log_path).read(), log_path, arguments.period_ns)
                print(f"{log_path}: window {window['window_start_ns']:.3f} to {window['window_end_ns']:.3f} ns")
            except (Failure, OSError) as error:
                failures.append(str(error))
        for failure in failures:
            print(f"  {failure}")
        if failures:
            print(f"FAIL power window: {len(failures)} of {len(arguments.check_window)} logs")
            return 1
        print(f"PASS power window: {WINDOW_CYCLES} cycles of {arguments.period_ns:g} ns in every log")
        return 0

    if not arguments.netlist or not arguments.platform:
        parser.error("a netlist and --platform are needed for the measurement")
    arguments.macro_model = arguments.macro_model or ["model/fakeram_256x128.sv"]
    arguments.bench_hook = os.path.abspath(arguments.bench_hook)
    arguments.build = os.path.abspath(arguments.build)
    netlist_path = os.path.abspath(arguments.netlist)

    try:
        if not arguments.sdc:
            arguments.sdc = os.path.join(ROOT, arguments.design_data["flow"]["sdc"][0])
        arguments.sdc = os.path.abspath(arguments.sdc)
        os.makedirs(arguments.build, exist_ok=True)
        table, failures = measure(arguments, netlist_path)
    except (Failure, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"error: {error}")
        print("FAIL power: the measurement could not run")
        return 1

    print(f"power_stage {'layout with parasitics' if arguments.spef else 'netlist without parasitics'}")
    for corner in arguments.corners:
        totals = {TESTS[test]: sum(sum(table[(test, corner)][name]) for name in COMPONENTS) for test in TESTS}
        print(f"Standard-cell power by component at {corner} (mW): dynamic (internal and switching), "
              f"then leakage; the SRAMs are listed apart and left out")
        print(f"{'component':<14}" + "".join(f"{'dyn ' + TESTS[test]:>14}" for test in TESTS)
              + "".join(f"{'leak ' + TESTS[test]:>14}" for test in TESTS))
        for name in COMPONENTS + ("sram",):
            print(f"{name:<14}" + "".join(f"{table[(test, corner)][name][0]:>14.4f}" for test in TESTS)
                  + "".join(f"{table[(test, corner)][name][1]:>14.4f}" for test in TESTS))
        print(f"{'std cells':<14}"
              + "".join(f"{sum(table[(test, corner)][name][0] for name in COMPONENTS):>14.4f}" for test in TESTS)
              + "".join(f"{sum(table[(test, corner)][name][1] for name in COMPONENTS):>14.4f}" for test in TESTS))
        for name in ("idle", "quarter", "full"):
            print(f"{name}_{corner}_mw {totals[name]:.4f}")
        if totals["full"] <= 0:
            failures.append(f"no power at full load at {corner}")
            continue
        idle_ratio = totals["idle"] / totals["full"]
        quarter_ratio = totals["quarter"] / totals["full"]
        print(f"idle_ratio_{corner} {idle_ratio:.4f}")
        print(f"quarter_ratio_{corner} {quarter_ratio:.4f}")
        if idle_ratio > IDLE_RATIO_MAX:
            failures.append(f"idle ratio {idle_ratio:.4f} above {IDLE_RATIO_MAX} at {corner}")
        if quarter_ratio > QUARTER_RATIO_MAX:
            failures.append(f"quarter ratio {quarter_ratio:.4f} above {QUARTER_RATIO_MAX} at {corner}")
        print()
    with open(os.path.join(arguments.build, "breakdown.txt")) as handle:
        print(handle.read())
    print("estimate: the figures rest on the abstract SRAM model (behavioural read data, typical-only Liberty)")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL power: {len(failures)} faults")
        return 1
    print(f"PASS power: idle at most {IDLE_RATIO_MAX} and quarter load at most {QUARTER_RATIO_MAX} "
          f"of full load at {' and '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
