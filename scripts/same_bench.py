#!/usr/bin/env python3
"""Shows that two sign-off configurations run the same bench on the same sources, so that CI
runs it once for both."""

import argparse
import collections
import fnmatch
import json
import os
import re
import sys
import tomllib

# Keys of a design file that the bench does not read; the design check of each configuration
# still judges them
NOT_BENCH = {"flow", "goal", "lineage", "spec"}
FILE_LISTS = {"files", "verilog"}
FOLDER_LISTS = {"inc", "data"}
PENDING_FILES = ("signoff/pending", "tb/pending")


class Comparison:
    def __init__(self, first, second):
        self.first = first
        self.second = second
        self.differences = []
        self.compared = collections.Counter()

    def differ(self, where, text):
        self.differences.append(f"{where}: {text}")

    def values(self, where, first, second):
        if isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
            for index, (first_value, second_value) in enumerate(zip(first, second)):
                self.values(f"{where}[{index}]", first_value, second_value)
        elif first != second:
            self.differ(where, f"{json.dumps(first)} in {self.first}, {json.dumps(second)} in {self.second}")

    def file(self, where, first, second):
        for path in (first, second):
            if not os.path.isfile(path):
                self.differ(where, f"{path} is missing")
                return
        with open(first, "rb") as handle:
            first_bytes = handle.read()
        with open(second, "rb") as handle:
            second_bytes = handle.read()
        self.compared[where.split("[")[0]] += 1
        if first_bytes == second_bytes:
            return
        offset = next((index for index, pair in enumerate(zip(first_bytes, second_bytes)) if pair[0] != pair[1]),
                      min(len(first_bytes), len(second_bytes)))
        line = first_bytes[:offset].count(b"\n") + 1
        self.differ(where, f"{first} and {second} differ at byte {offset} (line {line})")

    def folder(self, where, first, second):
        if os.path.isfile(first) or os.path.isfile(second):
            self.file(where, first, second)
            return
        for path in (first, second):
            if not os.path.isdir(path):
                self.differ(where, f"{path} is missing")
                return
        first_names = folder_files(first)
        second_names = folder_files(second)
        for name in sorted(first_names ^ second_names):
            self.differ(where, f"{name} is only in {first if name in first_names else second}")
        for name in sorted(first_names & second_names):
            self.file(where, os.path.join(first, name), os.path.join(second, name))

    def lists(self, where, key, first, second):
        if not isinstance(first, list) or not isinstance(second, list):
            self.values(where, first, second)
            return
        if len(first) != len(second):
            self.differ(where, f"{len(first)} entries in {self.first}, {len(second)} in {self.second}")
            return
        for index, (first_path, second_path) in enumerate(zip(first, second)):
            if key in FILE_LISTS:
                self.file(f"{where}[{index}]", first_path, second_path)
            else:
                self.folder(f"{where}[{index}]", first_path, second_path)

    def design(self, first, second, where=""):
        for key in sorted(set(first) | set(second)):
            name = f"{where}{key}"
            if not where and key in NOT_BENCH:
                continue
            if key not in first or key not in second:
                self.differ(name, f"only in {self.first if key in first else self.second}")
            elif key in FILE_LISTS | FOLDER_LISTS:
                self.lists(name, key, first[key], second[key])
            elif key == "model" and isinstance(first[key], str) and isinstance(second[key], str):
                self.file(name, first[key], second[key])
            elif key == "bench" and isinstance(first[key], dict) and isinstance(second[key], dict):
                self.design(first[key], second[key], "bench.")
            else:
                self.values(name, first[key], second[key])


def folder_files(folder):
    names = set()
    for directory, _, files in os.walk(folder):
        for file in files:
            names.add(os.path.relpath(os.path.join(directory, file), folder))
    return names


def read_config(path):
    """The configuration with its includes, as the sign-off command adds them up."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for key, value in read_config(include).items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def expand(text, variables):
    return re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), text)


def pending_rows(name, stem):
    """Rows of the pending lists that could excuse a failure of this configuration's bench: by its
    name, its file's name or the name before its variant."""
    candidates = {name, stem, name.split("-")[0]}
    rows = []
    for path in PENDING_FILES:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if not fields or fields[0].startswith("#"):
                    continue
                parts = fields[0].split(":")
                if len(parts) < 2 or parts[1] != "bench":
                    continue
                if any(fnmatch.fnmatch(candidate, parts[0]) for candidate in candidates):
                    rows.append((":".join(parts[2:]), fields[1].strip() if len(fields) > 1 else ""))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs=2, metavar="CONFIG", help="sign-off configurations (signoff/NAME.toml)")
    arguments = parser.parse_args()

    names = []
    configs = []
    designs = []
    try:
        for path in arguments.configs:
            config = read_config(path)
            stem = os.path.splitext(os.path.basename(path))[0]
            variables = config.get("vars", {})
            names.append((expand(config.get("name", stem), variables), stem))
            configs.append(config)
            design_path = expand(config["design"], variables)
            with open(design_path) as handle:
                designs.append((design_path, json.load(handle)))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL same-bench: cannot read {error}")
        return 1

    comparison = Comparison(names[0][0], names[1][0])
    comparison.design(designs[0][1], designs[1][1])
    for key in ("sim", "macro"):
        comparison.values(f"{key} in the configurations", configs[0].get(key), configs[1].get(key))
    comparison.values("pending rows of the bench", pending_rows(*names[0]), pending_rows(*names[1]))

    design = designs[0][1]
    bench = design.get("bench") or {}
    print(f"bench_top {bench.get('top')}")
    print(f"bench_runs {len(bench.get('plusargs') or [])}")
    print(f"bench_seconds {bench.get('seconds')}")
    for clock in design.get("clocks") or []:
        print(f"clock_period_ns {clock.get('port')} {clock.get('period_ns')}")
    for key, count in sorted(comparison.compared.items()):
        print(f"files_compared {key} {count}")
    for difference in comparison.differences:
        print(f"differs {difference}")
    pair = f"{names[0][0]} ({designs[0][0]}) and {names[1][0]} ({designs[1][0]})"
    if comparison.differences:
        count = len(comparison.differences)
        print(f"FAIL same-bench: {count} difference{'' if count == 1 else 's'} between {pair}")
        return 1
    if not comparison.compared["files"] or not comparison.compared["bench.files"]:
        print(f"FAIL same-bench: no source file compared between {pair}")
        return 1
    print(f"PASS same-bench: {pair} run the same bench on the same sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
