#!/usr/bin/env python3
"""Compare a part's committed SDC views with the constraints that its sign-off configuration times it with.

A view of a mode (views/PART_func.sdc, views/PART_shift.sdc) is written from the routed layout for
chip integration. It must carry the same clocks, port budgets, reset bound, case values, derates,
drivers and loads as the constraints file of that mode, each port on its own line. Both files are
read by scripts/sdc_terms.tcl, which expands every port list; this script applies the timer's rule
for repeated port delays (a delay without -add_delay replaces the port's earlier delays of that
min or max) and compares the two sets.

  check_sdc_view.py --config signoff/gharial_cce_900.toml [--config ...]
      every mode of each configuration whose [[rebuilt]] entries hold a committed view of it;
      the ports and their directions come from the committed LEF of the same entries
  check_sdc_view.py --view FILE --constraints FILE --lef FILE
      one view against one constraints file

Left out of the comparison: the clocks' propagated setting, which the written view adds as the
routed layout has it, and the register that a view names as -reference_pin, which the layout
chooses; the view must name one wherever the constraints count a budget from the mean clock
arrival (at_mean_arrival), and none elsewhere.
"""

import argparse
import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TERMS = os.path.join(ROOT, "scripts", "sdc_terms.tcl")
# What a port's delay counts from
REFERENCES = {"mean": "from the mean clock arrival", "edge": "from the clock edge"}
# Keys whose second item is a port
PORT_KEYS = ("input delay max", "input delay min", "output delay max", "output delay min", "max delay",
             "false path", "case value", "driving cell", "load")
# Written views print times with four decimals
TOLERANCE = 1e-4
SHOWN = 4


class CheckError(Exception):
    pass


def lef_ports(path):
    """(name, input|output) of each signal pin of a LEF macro."""
    ports = []
    name = direction = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) == 2:
                name, direction = words[1], None
            elif words[:1] == ["DIRECTION"] and name:
                direction = words[1].lower()
            elif words[:1] == ["USE"] and name:
                if words[1] == "SIGNAL":
                    if direction not in ("input", "output"):
                        raise CheckError(f"{path}: pin {name} has direction {direction}")
                    ports.append((name, direction))
                name = None
    if not ports:
        raise CheckError(f"{path}: no signal pins")
    return ports


def tcl_words(field):
    """The words of a Tcl list whose items hold no spaces or braces."""
    return [word.strip("{}") for word in field.split()]


def read_terms(sdc, ports_file):
    """The constraints that an SDC file sets, as a dictionary from a key to a value."""
    if not os.path.isfile(sdc):
        raise CheckError(f"{sdc}: no such file")
    try:
        result = subprocess.run(["tclsh", TERMS, sdc, ports_file], capture_output=True, text=True)
    except OSError as error:
        raise CheckError(f"tclsh could not be run: {error}")
    if result.returncode != 0:
        raise CheckError(f"{sdc} could not be read: {result.stderr.strip() or 'exit ' + str(result.returncode)}")
    terms = {}
    delays = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "design":
                terms[("design",)] = fields[1]
            elif kind == "clock":
                name, period, waveform, source = fields[1:5]
                terms[("clock period", name)] = float(period)
                terms[("clock waveform", name)] = waveform
                terms[("clock port", name)] = source
            elif kind == "generated":
                name, source, edges, divide, pins = fields[1:6]
                terms[("generated clock", name)] = (source, " ".join(tcl_words(edges)), divide, pins)
            elif kind == "uncertainty":
                terms[("clock uncertainty", fields[1], fields[2])] = float(fields[3])
            elif kind == "propagated":
                continue
            elif kind == "delay":
                direction, minmax, clock, reference, add, value, ports = fields[1:8]
                for bound in (("max", "min") if minmax == "both" else (minmax,)):
                    for port in tcl_words(ports):
                        held = delays.setdefault((direction, bound, port), {})
                        if add == "replace":
                            held.clear()
                        held[clock] = (float(value), REFERENCES[reference])
            elif kind == "max_delay":
                value, ignore, sources, targets = fields[1:5]
                for port in tcl_words(sources):
                    terms[("max delay", port, targets)] = (float(value), "ignoring clock latency" if ignore == "1" else "")
            elif kind == "false_path":
                bound, sources, targets = fields[1:4]
                for port in tcl_words(sources):
                    terms[("false path", port, bound, targets)] = "set"
            elif kind == "case":
                for port in tcl_words(fields[2]):
                    terms[("case value", port)] = fields[1]
            elif kind == "derate":
                side, scope, value, objects = fields[1:5]
                terms[("derate", side, scope, objects)] = float(value)
            elif kind == "driving_cell":
                for port in tcl_words(fields[3]):
                    terms[("driving cell", port)] = f"{fields[1]}/{fields[2]}"
            elif kind == "load":
                for port in tcl_words(fields[2]):
                    terms[("load", port)] = float(fields[1])
            else:
                raise CheckError(f"{sdc}: unexpected line from sdc_terms.tcl: {line}")
        except (ValueError, IndexError):
            raise CheckError(f"{sdc}: line from sdc_terms.tcl not understood: {line}")
    for (direction, bound, port), held in delays.items():
        for clock, (value, reference) in held.items():
            terms[(f"{direction} delay {bound}", port, f"clock {clock}")] = (value, reference)
    return terms


def same(first, second):
    if isinstance(first, float) and isinstance(second, float):
        return abs(first - second) <= TOLERANCE
    if isinstance(first, tuple) and isinstance(second, tuple) and len(first) == len(second):
        return all(same(a, b) for a, b in zip(first, second))
    return first == second


def shown(value):
    if value is None:
        return "not set"
    if isinstance(value, float):
        return f"{value:g}"
    if isinstance(value, tuple):
        return " ".join(shown(item) for item in value if item != "")
    return str(value)


def compare(view, constraints, ports):
    """Differences between the view and the constraints, grouped over ports."""
    ports_file = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"sdc_view_ports.{os.getpid()}.txt")
    with open(ports_file, "w") as handle:
        handle.writelines(f"{name} {direction}\n" for name, direction in ports)
    try:
        wanted = read_terms(constraints, ports_file)
        found = read_terms(view, ports_file)
    finally:
        os.remove(ports_file)
    wanted.pop(("design",), None)
    if found.pop(("design",), "gharial_cce") != "gharial_cce":
        raise CheckError(f"{view}: current_design is not gharial_cce")
    port_names = {name for name, _ in ports}
    groups = {}
    for key in sorted(set(wanted) | set(found), key=str):
        expected, written = wanted.get(key), found.get(key)
        if expected is not None and written is not None and same(expected, written):
            continue
        port = key[1] if key[0] in PORT_KEYS else None
        if port is not None and port not in port_names:
            raise CheckError(f"{key[0]} on {port}, which is no port of the LEF")
        label = ", ".join(item for item in key if item != port and item != "")
        groups.setdefault((label, shown(expected), shown(written)), []).append(port)
    return wanted, found, groups


def summary(terms):
    """Clock periods, port delays and reset bounds of one set of constraints, for the PASS line."""
    clocks = ", ".join(f"{key[1]} {value:g} ps" for key, value in sorted(terms.items()) if key[0] == "clock period")
    generated = ", ".join(f"{key[1]} edges {{{value[1]}}} of {value[0]}" for key, value in terms.items()
                          if key[0] == "generated clock")
    delays = sum(1 for key in terms if key[0].endswith(("delay max", "delay min")))
    bounds = sorted({value[0] for key, value in terms.items() if key[0] == "max delay"})
    scan = sorted({value[0] for key, value in terms.items()
                   if key[0] in ("input delay max", "output delay max") and key[1].startswith("scan_")})
    parts = [clocks]
    if generated:
        parts.append(generated)
    parts.append(f"{delays} port delays")
    if scan:
        parts.append("scan ports max " + "/".join(f"{value:g}" for value in scan) + " ps")
    if bounds:
        parts.append("reset bound " + "/".join(f"{value:g}" for value in bounds) + " ps")
    return "; ".join(parts)


def check(name, view, constraints, lef):
    """Prints the verdict of one view; returns True when it matches its constraints."""
    try:
        wanted, found, groups = compare(view, constraints, lef_ports(lef))
    except CheckError as error:
        print(f"FAIL sdc-view {name}: {error}")
        return False
    if not groups:
        print(f"PASS sdc-view {name}: {view} sets what {constraints} sets ({summary(found)})")
        return True
    print(f"FAIL sdc-view {name}: {view} differs from {constraints} in {len(groups)} ways")
    for (label, expected, written), ports in groups.items():
        named = [port for port in ports if port]
        where = ""
        if named:
            listed = ", ".join(sorted(named)[:SHOWN]) + (", ..." if len(named) > SHOWN else "")
            where = f", {len(named)} port{'s' if len(named) > 1 else ''} ({listed})"
        print(f"  {label}{where}: constraints {expected}, view {written}")
    return False


def config_entries(path, seen=()):
    """([[mode]] entries, [[rebuilt]] entries) of a sign-off configuration with its includes."""
    if path in seen:
        raise CheckError(f"{path}: included twice")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    modes = list(data.get("mode", []))
    rebuilt = list(data.get("rebuilt", []))
    include = data.get("include", [])
    for included in [include] if isinstance(include, str) else include:
        more_modes, more_rebuilt = config_entries(included, seen + (path,))
        modes += more_modes
        rebuilt += more_rebuilt
    return modes, rebuilt


def check_config(path):
    try:
        modes, rebuilt = config_entries(path)
    except (CheckError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL sdc-view {path}: {error}")
        return False
    name = os.path.splitext(os.path.basename(path))[0]
    lefs = [entry["committed"] for entry in rebuilt if entry["committed"].endswith(".lef")]
    if len(lefs) != 1:
        print(f"FAIL sdc-view {name}: {path} lists {len(lefs)} committed LEF views, one expected")
        return False
    passed = True
    checked = 0
    for mode in modes:
        sdc = mode.get("sdc", [])
        if len(sdc) != 1:
            print(f"FAIL sdc-view {name}: mode {mode.get('name')} has {len(sdc)} constraints files, one expected")
            passed = False
            continue
        views = [entry["committed"] for entry in rebuilt if entry["built"].endswith(f"_{mode['name']}.sdc")]
        if len(views) != 1:
            print(f"FAIL sdc-view {name}: {len(views)} committed views of mode {mode['name']}, one expected")
            passed = False
            continue
        passed &= check(f"{name} {mode['name']}", views[0], sdc[0], lefs[0])
        checked += 1
    if not checked:
        print(f"FAIL sdc-view {name}: no mode of {path} has a committed view")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration of a part")
    parser.add_argument("--view", help="a written SDC view")
    parser.add_argument("--constraints", help="the constraints file that the view must match")
    parser.add_argument("--lef", help="the LEF abstract that gives the ports and their directions")
    arguments = parser.parse_args()
    single = (arguments.view, arguments.constraints, arguments.lef)
    if arguments.config and any(single) or not arguments.config and not all(single):
        parser.error("give --config, or all of --view, --constraints and --lef")
    if arguments.config:
        # The configurations name their files from the top of the repository
        os.chdir(ROOT)
        results = [check_config(path) for path in arguments.config]
    else:
        results = [check(os.path.basename(arguments.view), *single)]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
