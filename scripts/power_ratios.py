#!/usr/bin/env python3
"""Standard-cell power of gharial_cce at idle, quarter and full load, from the bench's own activity."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

import cell_models
import design_files

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
IDLE_RATIO_MAX = 0.15
QUARTER_RATIO_MAX = 0.40
TESTS = {"idle": "idle", "quarter": "quarter", "workload": "full"}
COMPONENTS = ("clock tree", "clock gates", "flops", "logic")
SCOPE = "power_window.bench.dut"
VERILATOR_OPTIONS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps",
                     "--x-initial", "0", "--x-assign", "0", "-CFLAGS", "-O1"]


class Failure(Exception):
    pass


def reference(net, netlist):
    """A hierarchical reference to a net of the flat netlist, escaped where its name needs it."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in netlist.vectors:
        base, index = match.groups()
        name = base if re.fullmatch(r"[A-Za-z_]\w*", base) else f"\\{base} "
        return f"{SCOPE}.{name}[{index}]"
    if re.fullmatch(r"[A-Za-z_]\w*", net):
        return f"{SCOPE}.{net}"
    return f"{SCOPE}.\\{net} "


def saif_name(name):
    """A name as OpenSTA's SAIF reader finds it: brackets escaped, dots left as they are."""
    return re.sub(r"([\[\]()\s\\])", r"\\\1", name)


def write_sources(netlist, cells, folder):
    """Cell models that count their outputs' activity, and probes on the nets that no model drives."""
    used = {cell for cell, connections in netlist.instances.values() if cell in cells and not cells[cell].buses}
    cell_models.write_models(cells, used, os.path.join(folder, "cells.sv"), activity=True)

    probed = []
    for port, (direction, vector) in sorted(netlist.ports.items()):
        if direction != "input":
            continue
        if vector:
            high, low = vector
            step = -1 if high >= low else 1
            probed += [f"{port}[{index}]" for index in range(high, low + step, step)]
        else:
            probed.append(port)
    for name, (cell_name, connections) in sorted(netlist.instances.items()):
        if cell_name in used:
            continue
        cell = cells.get(cell_name)
        if cell is None:
            raise Failure(f"{name}: cell {cell_name} has no Liberty")
        for pin, net in sorted(connections.items()):
            if design_files.pin_direction(cell, pin) == "output" and not net.startswith("1'b"):
                probed.append(net)
    lines = ["module power_probe (input value);", "  /*verilator no_inline_module*/"]
    lines += cell_models.activity_counter("value") + cell_models.activity_window(["value"])
    lines += ["endmodule", "", "module power_port_probes;"]
    for index, net in enumerate(probed):
        lines.append(f"  power_probe probe_{index} (.value({reference(net, netlist)}));")
    lines.append("endmodule")
    with open(os.path.join(folder, "probes.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probed


def build(arguments, netlist_path, folder):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    files = [netlist_path, os.path.join(folder, "cells.sv"), os.path.join(folder, "probes.sv")]
    files += [os.path.join(ROOT, path) for path in arguments.macro_model]
    files += bench_files + [os.path.join(SCRIPTS, "power_window.sv")]
    for path in files:
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")

    # Rebuild only when a source changed
    digest = hashlib.sha256()
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "build.stamp")
    binary = os.path.join(folder, "obj", "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print("simulator build: unchanged")
        return binary
    command = [arguments.verilator] + VERILATOR_OPTIONS + [
        "--top-module", "power_window", "--Mdir", os.path.join(folder, "obj"), "-j", str(arguments.jobs),
        "-o", "bench"] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"the bench did not build on the netlist; see {folder}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def run_plusargs(test):
    with open(os.path.join(ROOT, "tb", "runs.txt")) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == f"+test={test}":
                return words
    raise Failure(f"tb/runs.txt has no run +test={test}")


def simulate(binary, folder, test):
    """The bench's run as it stands, then again with counting over its steady window."""
    plusargs = ["+verilator+seed+1"] + run_plusargs(test) + ["+period_ns=1.25"]
    log_path = os.path.join(folder, f"{test}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    text = open(log_path).read()
    verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or verdict[-1:] != ["BENCH PASS"]:
        raise Failure(f"run {test} fails on the netlist; see {log_path}")
    window = {}
    for name in ("window_start_ns", "window_end_ns"):
        match = re.search(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if not match:
            raise Failure(f"run {test} printed no {name}")
        window[name] = float(match.group(1))

    count_path = os.path.join(folder, f"{test}.activity")
    with open(count_path, "w") as log:
        subprocess.run([binary] + plusargs + [f"+activity_start_ns={window['window_start_ns']}",
                                              f"+activity_stop_ns={window['window_end_ns']}"],
                       stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return window, count_path


def write_saif(netlist, probed, count_path, window, saif_path):
    duration_ps = round((window["window_end_ns"] - window["window_start_ns"]) * 1000)
    activity = {}
    prefix = SCOPE + "."
    with open(count_path) as handle:
        for line in handle:
            if not line.startswith("ACTIVITY "):
                continue
            words = line.split()
            path, pin, toggles, high_ns = words[1], words[2], int(words[3]), float(words[4])
            if not path.startswith(prefix) and not path.startswith("power_window.ports."):
                raise Failure(f"activity of {path} lies outside the design")
            if path.startswith("power_window.ports.probe_"):
                net = probed[int(path.rsplit("_", 1)[1])]
            else:
                instance = design_files.plain(path[len(prefix):])
                if instance not in netlist.instances:
                    raise Failure(f"activity names {instance}, which the netlist lacks")
                net = netlist.instances[instance][1].get(pin)
                if net is None:
                    continue
            high_ps = min(duration_ps, max(0, round(high_ns * 1000)))
            activity[net] = (duration_ps - high_ps, high_ps, toggles)
    if not activity:
        raise Failure(f"{count_path} holds no activity")

    # The reader annotates pins, so each instance lists its pins with the activity of their nets
    with open(saif_path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "gharial_cce")\n')
        handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration_ps})\n(INSTANCE dut\n")
        ports = [net for net in activity if net.split("[", 1)[0] in netlist.ports]
        handle.write("(NET\n")
        for port in sorted(set(ports)):
            low, high, toggles = activity[port]
            handle.write(f"({saif_name(port)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n")
        handle.write(")\n")
        for instance in sorted(netlist.instances):
            connections = netlist.instances[instance][1]
            pins = [(pin, activity[net]) for pin, net in sorted(connections.items()) if net in activity]
            if not pins:
                continue
            handle.write(f"(INSTANCE {saif_name(instance)}\n(NET\n")
            for pin, (low, high, toggles) in pins:
                handle.write(f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n")
            handle.write(")\n)\n")
        handle.write(")\n)\n")
    return len(activity)


def power_session(arguments, netlist_path, saif_path, instance_path, log_path):
    environment = dict(os.environ, NETLIST=netlist_path, SDC_FILE=arguments.sdc, PLATFORM_DIR=arguments.platform,
                       SAIF_FILE=saif_path, SAIF_SCOPE="dut", INSTANCE_FILE=instance_path,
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
    """Annotated and total pin counts from the activity annotation report."""
    annotated = unannotated = None
    match = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    if match:
        annotated = int(match.group(1))
    match = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if match:
        unannotated = int(match.group(1))
    return annotated, unannotated


def instance_powers(path):
    with open(path) as handle:
        data = json.load(handle)
    entries = data if isinstance(data, list) else data.get("instances", data)
    powers = {}
    for entry in entries:
        powers[design_files.plain(entry["name"])] = float(entry["total"])
    return powers


def component(instance, cell_name, cells, network):
    cell = cells[cell_name]
    if cell.buses:
        return "sram"
    if instance in network.gates or instance in network.divider_gates:
        return "clock gates"
    if instance in network.buffers:
        return "clock tree"
    if cell.flop:
        return "flops"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog: the final netlist, or the synthesized one")
    parser.add_argument("--spef", help="parasitics of the final layout")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "gharial_cce_func.sdc"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "measure", "power"))
    parser.add_argument("--macro-model", action="append", default=None, help="behavioural model of a macro")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--divider-gate", default="u_clk_div.*")
    arguments = parser.parse_args()
    arguments.macro_model = arguments.macro_model or ["model/fakeram_256x128.sv"]
    arguments.sdc = os.path.abspath(arguments.sdc)
    netlist_path = os.path.abspath(arguments.netlist)
    os.makedirs(arguments.build, exist_ok=True)

    try:
        for path in [netlist_path, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        cells = design_files.read_liberty(design_files.kit_liberty(arguments.platform, "TT"))
        netlist = design_files.read_netlist(netlist_path, cells)
        network = design_files.clock_network(netlist, cells, "clk", [arguments.divider_gate])
        probed = write_sources(netlist, cells, arguments.build)
        binary = build(arguments, netlist_path, arguments.build)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            runs = {test: pool.submit(simulate, binary, arguments.build, test) for test in TESTS}
            windows = {test: future.result() for test, future in runs.items()}
        saifs = {}
        for test, (window, count_path) in windows.items():
            saifs[test] = os.path.join(arguments.build, f"{test}.saif")
            nets = write_saif(netlist, probed, count_path, window, saifs[test])
            print(f"{test}_window_ns {window['window_start_ns']:.3f} {window['window_end_ns']:.3f}")
            print(f"{test}_nets_counted {nets}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            sessions = {test: pool.submit(power_session, arguments, netlist_path, saifs[test],
                                          os.path.join(arguments.build, f"{test}_instances.json"),
                                          os.path.join(arguments.build, f"{test}_power.log"))
                        for test in TESTS}
            reports = {test: future.result() for test, future in sessions.items()}
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        print("FAIL power: the measurement could not run")
        return 1

    failures = []
    totals = {}
    table = {}
    for test, text in reports.items():
        annotated, unannotated = annotation(text)
        if annotated is None or unannotated is None:
            failures.append(f"{test}: no activity annotation report")
        else:
            share = annotated / max(1, annotated + unannotated)
            print(f"{test}_pins_annotated_pct {100 * share:.1f}")
            if share < 0.95:
                failures.append(f"{test}: only {100 * share:.1f}% of pins carry the bench's activity")
        powers = instance_powers(os.path.join(arguments.build, f"{test}_instances.json"))
        sums = dict.fromkeys(COMPONENTS + ("sram",), 0.0)
        for instance, (cell_name, connections) in netlist.instances.items():
            if instance not in powers:
                failures.append(f"{test}: no power for {instance}")
                break
            sums[component(instance, cell_name, cells, network)] += powers[instance]
        table[test] = sums
        totals[TESTS[test]] = sum(sums[name] for name in COMPONENTS) * 1000.0

    stage = "layout with parasitics" if arguments.spef else "netlist without parasitics"
    print(f"power_stage {stage}")
    print("Standard-cell power by component at TT (mW); SRAM power is listed apart and left out")
    print(f"{'component':<14}" + "".join(f"{test:>12}" for test in TESTS))
    for name in COMPONENTS + ("sram",):
        print(f"{name:<14}" + "".join(f"{table[test][name] * 1000.0:>12.4f}" for test in TESTS))
    print(f"{'std cells':<14}" + "".join(f"{totals[TESTS[test]]:>12.4f}" for test in TESTS))

    for name in ("idle", "quarter", "full"):
        print(f"{name}_mw {totals[name]:.4f}")
    idle_ratio = totals["idle"] / totals["full"] if totals["full"] > 0 else float("inf")
    quarter_ratio = totals["quarter"] / totals["full"] if totals["full"] > 0 else float("inf")
    print(f"idle_ratio {idle_ratio:.4f}")
    print(f"quarter_ratio {quarter_ratio:.4f}")
    print("estimate: the figures rest on the abstract SRAM model (behavioural read data, typical-only Liberty)")
    if idle_ratio > IDLE_RATIO_MAX:
        failures.append(f"idle ratio {idle_ratio:.4f} above {IDLE_RATIO_MAX}")
    if quarter_ratio > QUARTER_RATIO_MAX:
        failures.append(f"quarter ratio {quarter_ratio:.4f} above {QUARTER_RATIO_MAX}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL power: {len(failures)} faults")
        return 1
    print(f"PASS power: idle {idle_ratio:.3f} of full (at most {IDLE_RATIO_MAX}), "
          f"quarter {quarter_ratio:.3f} (at most {QUARTER_RATIO_MAX})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
