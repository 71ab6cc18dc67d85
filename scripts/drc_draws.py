#!/usr/bin/env python3
"""Draws of the sign-off drc check beyond its default sample, and the windows that they covered.

The sign-off command runs the kit's deck on a drawn sample of the die's 10 um windows, and
--seed draws another sample. The budget for a release is fixed beforehand: the default draw
and 4 seeded draws (seeds 1 to 4), five at a time. Each draw runs with -j 1, which keeps
its deck runs to one core, so five draws take five cores (about 3 GB each) for about an hour:
a draw of 98 windows took 3,278 to 3,448 s of one core on the layout of release 1.1.
"""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import numpy as np
import klayout.db as db

import design_files

BUDGET_SEEDS = list(range(1, 5))
BUDGET_PARALLEL = 5
WINDOW_MARGIN_UM = 0.6
RUN_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Failure(Exception):
    pass


def draw_name(seed):
    return "default" if seed == 0 else f"seed_{seed}"


def parse_seeds(text):
    seeds = [0 if word == "default" else int(word) for word in text.replace(",", " ").split()]
    if not seeds or len(set(seeds)) != len(seeds):
        raise Failure(f"the draws '{text}' are empty or name one draw twice")
    return seeds


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Running the draws

def run_draw(seed, args, gds, gds_sha):
    folder = Path(args.out) / draw_name(seed)
    command = ["signoff", "run", args.config, "--only", "drc", "-j", "1", "--out", str(folder)]
    if seed:
        command += ["--seed", str(seed)]
    for define in args.define:
        command += ["-D", define]
    log = Path(args.out) / f"{draw_name(seed)}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    record = {
        "draw": draw_name(seed),
        "seed": seed,
        "command": " ".join(command),
        "gds": str(gds),
        "gds_sha256": gds_sha,
        "exit": os.waitstatus_to_exitcode(status),
        "seconds": round(seconds, 1),
        "cpu_seconds": round(usage.ru_utime + usage.ru_stime, 1),
        "largest_process_mb": round(usage.ru_maxrss / 1024),
    }
    (Path(args.out) / f"{draw_name(seed)}.json").write_text(json.dumps(record, indent=1) + "\n")
    return record


def done_before(seed, args, gds_sha):
    """A draw whose folder holds a report of this same layout is kept, so that draws can be added later."""
    record = Path(args.out) / f"{draw_name(seed)}.json"
    if args.again or not (Path(args.out) / draw_name(seed) / "report.json").is_file() or not record.is_file():
        return False
    return json.loads(record.read_text()).get("gds_sha256") == gds_sha


def command_run(args):
    gds = Path(args.gds)
    if not gds.is_file():
        raise Failure(f"no layout {gds}")
    Path(args.out).mkdir(parents=True, exist_ok=True)
    gds_sha = sha256(gds)
    seeds = []
    for seed in parse_seeds(args.seeds):
        if done_before(seed, args, gds_sha):
            print(f"{draw_name(seed):<8} kept from an earlier run on the same layout")
        else:
            seeds.append(seed)
    status = 0
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        for record in pool.map(lambda seed: run_draw(seed, args, gds, gds_sha), seeds):
            cores = record["cpu_seconds"] / max(record["seconds"], 1.0)
            print(f"{record['draw']:<8} exit {record['exit']}  {record['seconds']:7.0f} s  "
                  f"{cores:4.2f} cores on average, largest process {record['largest_process_mb']} MB")
            status |= record["exit"] != 0
    return status


# Layout: the window grid from the GDS, the SRAM row from the DEF

class Grid:
    """The die's windows, as the deck's sample takes them: the GDS outline cut into squares of about 10 um."""

    def __init__(self, gds, top):
        layout = db.Layout()
        options = db.LoadLayoutOptions()
        options.warn_level = 0
        layout.read(str(gds), options)
        if not layout.has_cell(top):
            raise Failure(f"{gds} has no cell {top}")
        outline = layout.cell(top).dbbox()
        self.columns = math.ceil(outline.width() / 10)
        self.lines = math.ceil(outline.height() / 10)
        self.xs = np.linspace(outline.left, outline.right, self.columns + 1)
        self.ys = np.linspace(outline.bottom, outline.top, self.lines + 1)

    @property
    def total(self):
        return self.columns * self.lines

    def box(self, window):
        column, line = window
        return self.xs[column], self.ys[line], self.xs[column + 1], self.ys[line + 1]

    def centre(self, window):
        left, bottom, right, top = self.box(window)
        return (left + right) / 2, (bottom + top) / 2

    def touched(self, boxes, margin):
        """(columns, lines) boolean matrices: which windows, each enlarged by margin, each box touches."""
        left, bottom, right, top = (boxes[:, k:k + 1] for k in range(4))
        columns = (left <= self.xs[1:] + margin) & (right >= self.xs[:-1] - margin)
        lines = (bottom <= self.ys[1:] + margin) & (top >= self.ys[:-1] - margin)
        return columns, lines


def read_def(path):
    """Units, die, placed components and routed nets of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components[design_files.plain(name)] = (master, float(x) / units, float(y) / units, orientation)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found:
                nets[design_files.plain(found.group(1))] = entry
    return units, components, nets


def sram_regions(def_path, platform):
    """The regions of the floorplan, from the macros as the DEF places them.

    Two floorplans are known. In the row floorplan every SRAM stands in one row along the north
    edge, with the AXI gap between the two lanes' macros. In the tall floorplan each lane's SRAMs
    form a block of two banks in its north corner, with a corridor between the blocks, and the
    pin channels and the channel between the banks inside each block. Any other placement of
    the macros is a failure, since its windows would be counted in the wrong regions.
    """
    _, components, _ = read_def(def_path)
    sizes, classes = design_files.read_lef_sizes(design_files.kit_lefs(platform))
    macros = {}
    for name, (master, x, y, orientation) in components.items():
        if classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (x, y, x + width, y + height)
    if not macros:
        raise Failure(f"{def_path} places no macro")

    # The row: macros that share the lowest macro's bottom edge
    bottom = min(box[1] for box in macros.values())
    row = {name: box for name, box in macros.items() if abs(box[1] - bottom) < 1.0}
    if len(row) == len(macros):
        # The AXI gap: between the two lanes' macros, grouped by their first level of hierarchy
        lanes = {}
        for name, box in row.items():
            lanes.setdefault(name.split(".")[0], []).append(box)
        if len(lanes) != 2:
            raise Failure(f"the SRAM row holds macros of {len(lanes)} units, not of two lanes")
        west, east = sorted(lanes.values(), key=lambda boxes: min(box[0] for box in boxes))
        gap = (max(box[2] for box in west), min(box[0] for box in east))
        return {"floorplan": "row", "names": ROW_REGIONS, "row_bottom": bottom,
                "row_top": max(box[3] for box in row.values()), "gap": gap, "macros": len(row)}
    return block_regions(macros, bottom)


def block_regions(macros, bottom):
    """The tall floorplan: each lane's macros in two banks of the same count, the two lanes'
    blocks side by side with a corridor between them, and the logic strip below the lowest macro."""
    lanes = {}
    for name, box in macros.items():
        lanes.setdefault(name.split(".")[0], []).append(box)
    if len(lanes) != 2:
        raise Failure(f"the macros lie off one row at y = {bottom:.2f} um and belong to {len(lanes)} units, "
                      "not to the two lanes' blocks")
    blocks, faults = [], []
    for lane, boxes in sorted(lanes.items()):
        banks = {}
        for box in boxes:
            key = min((level for level in banks if abs(level - box[1]) < 1.0), default=box[1])
            banks.setdefault(key, []).append(box)
        if len(banks) != 2 or len({len(bank) for bank in banks.values()}) != 1:
            faults.append(f"{lane} has " + ", ".join(f"{len(banks[level])} at y = {level:.2f} um" for level in sorted(banks)))
        blocks.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes)))
    if faults:
        raise Failure(f"the macros stand neither in one row nor in two banks of equal count for each lane "
                      f"(bottom edges: {'; '.join(faults)})")
    west, east = sorted(blocks)
    if west[2] >= east[0]:
        raise Failure(f"the lanes' SRAM blocks overlap from x = {east[0]:.2f} to {west[2]:.2f} um, with no corridor")
    return {"floorplan": "blocks", "names": BLOCK_REGIONS, "strip_top": bottom, "corridor": (west[2], east[0]),
            "blocks": [west, east], "macro_boxes": sorted(macros.values()), "macros": len(macros)}


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(grid, window, regions):
    """By the window's centre. In the row floorplan the SRAM row reaches from its macros' bottom
    edge to the north edge; in the tall floorplan a window above the strip and outside the
    corridor must lie in a lane's block."""
    x, y = grid.centre(window)
    if regions["floorplan"] == "row":
        if y < regions["row_bottom"]:
            return "logic strip"
        if regions["gap"][0] <= x <= regions["gap"][1]:
            return "AXI gap"
        return "SRAM row"
    if y < regions["strip_top"]:
        return "logic strip"
    if regions["corridor"][0] <= x <= regions["corridor"][1]:
        return "corridor"
    if any(inside(box, x, y) for box in regions["macro_boxes"]):
        return "SRAM blocks"
    if any(inside(box, x, y) for box in regions["blocks"]):
        return "channels"
    raise Failure(f"window {window} (centre x = {x:.2f}, y = {y:.2f} um) lies in no region of the floorplan")


# Reading a draw's own folder

def shape_boxes(path):
    layout = db.Layout()
    layout.read(str(path))
    boxes = []
    for cell in layout.top_cells():
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                box = shape.dbbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise Failure(f"{path} holds no shapes")
    return np.array(boxes)


def window_of(grid, path):
    """The window whose enlarged square every shape of a cut touches, but for those of the nearest tap."""
    columns, lines = grid.touched(shape_boxes(path), WINDOW_MARGIN_UM)
    counts = columns.T.astype(np.int32) @ lines.astype(np.int32)
    order = np.argsort(counts, axis=None)[::-1]
    best, second = counts.flat[order[0]], counts.flat[order[1]]
    if best == second:
        raise Failure(f"{path}: two windows fit its shapes equally ({best} shapes each)")
    if best < 0.95 * columns.shape[0]:
        raise Failure(f"{path}: the best window holds {best} of its {columns.shape[0]} shapes")
    return tuple(int(k) for k in np.unravel_index(order[0], counts.shape))


def read_draw(folder, grid, gds_sha, jobs):
    """The draw's verdict, figures and windows, all from its own folder and the record beside it."""
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{folder}: no readable report.json ({error})")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Failure(f"{folder}: the report has no drc check")
    record_path = folder.parent / f"{folder.name}.json"
    try:
        record = json.loads(record_path.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{folder}: no readable run record {record_path} ({error})")
    if record.get("gds_sha256") != gds_sha:
        raise Failure(f"{folder}: the draw ran on {record.get('gds')}, not on this layout")

    notes = " ".join(drc.get("notes", []))
    found = RUN_NOTE.search(notes)
    cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if found:
        taken, total = int(found.group(1)), int(found.group(2))
    elif drc.get("status") in ("pass", "fail"):
        taken = total = len(cuts)
    else:
        raise Failure(f"{folder}: the drc check did not run ({drc.get('status')}): {notes}")
    if total != grid.total:
        raise Failure(f"{folder}: the check counts {total} windows, the grid of this layout {grid.total}")
    if len(cuts) != taken:
        raise Failure(f"{folder}: the check ran on {taken} windows, the folder holds {len(cuts)} cuts")
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        windows = list(pool.map(window_of, [grid] * len(cuts), cuts))
    if len(set(windows)) != len(windows):
        raise Failure(f"{folder}: two cuts map to one window")
    # An --only run is no sign-off, so the verdict that counts is the drc check's own
    figures = {name: figure.get("value") if isinstance(figure, dict) else figure for name, figure in drc.get("figures", {}).items()}
    return {
        "name": folder.name,
        "seed": record["seed"],
        "verdict": str(drc.get("status")).upper(),
        "violations": figures.get("drc_violations", "none"),
        "stock": figures.get("drc_stock_markers", "none"),
        "seconds": record["seconds"],
        "windows": set(windows),
    }


def read_draws(args, grid):
    gds_sha = sha256(args.gds)
    draws = []
    for seed in parse_seeds(args.seeds):
        draw = read_draw(Path(args.out) / draw_name(seed), grid, gds_sha, args.jobs)
        print(f"{draw['name']:<8} {draw['verdict']:<5} {len(draw['windows'])} windows")
        draws.append(draw)
    return draws


# Tables

ROW_REGIONS = ("logic strip", "SRAM row", "AXI gap")
BLOCK_REGIONS = ("logic strip", "corridor", "SRAM blocks", "channels")

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def command_table(args):
    grid = Grid(args.gds, args.top)
    regions = sram_regions(args.def_file, args.platform)
    draws = read_draws(args, grid)
    # The budget of a release counts from the default draw, so the table needs it; the windows of an
    # ECO's wires may be covered by seeded draws alone
    if not any(draw["seed"] == 0 for draw in draws):
        raise Failure("the default draw is not among the draws")
    text = coverage_text(args, grid, regions, draws)
    Path(args.write).write_text(text)
    print(text)
    failed = [draw["name"] for draw in draws if draw["verdict"] != "PASS"]
    if failed:
        print(f"FAIL: {len(failed)} draws did not pass: {', '.join(failed)}")
        return 1
    union = set().union(*(draw["windows"] for draw in draws))
    print(f"PASS: {len(draws)} draws read, {len(union)} of {grid.total} windows checked")
    return 0


def region_note(regions):
    """Where the regions lie, for the text above the table and for the list of unchecked windows."""
    if regions["floorplan"] == "row":
        return (f"The SRAM row reaches from the macros' bottom edge (y = {regions['row_bottom']:.2f} um) "
                f"to the north edge, and the AXI gap is the part of it between the two lanes' macros "
                f"(x = {regions['gap'][0]:.2f} to {regions['gap'][1]:.2f} um), counted apart from the row. ",
                f"the AXI gap is x = {regions['gap'][0]:.2f} to {regions['gap'][1]:.2f} um of the SRAM row's lines.")
    corridor = regions["corridor"]
    return (f"The logic strip reaches from the south edge to the lowest macro's bottom edge "
            f"(y = {regions['strip_top']:.2f} um). Above it the corridor lies between the two lanes' SRAM blocks "
            f"(x = {corridor[0]:.2f} to {corridor[1]:.2f} um), the SRAM blocks region is the macros themselves, "
            f"and the channels are the rest of each lane's block: the pin channels between its macros and "
            f"the channel between its two banks. ",
            f"the corridor is x = {corridor[0]:.2f} to {corridor[1]:.2f} um of the SRAM blocks' lines.")


def coverage_text(args, grid, regions, draws):
    names = regions["names"]
    region = {}
    for column in range(grid.columns):
        for line in range(grid.lines):
            region[column, line] = region_of(grid, (column, line), regions)
    sizes = {name: sum(1 for value in region.values() if value == name) for name in names}

    def by_region(windows):
        return [sum(1 for window in windows if region[window] == name) for name in names]

    rows, union = [], set()
    for draw in sorted(draws, key=lambda draw: draw["seed"]):
        new = len(draw["windows"] - union)
        union |= draw["windows"]
        rows.append([draw["name"], draw["verdict"], draw["violations"], draw["stock"], len(draw["windows"]),
                     *by_region(draw["windows"]), new, len(union), f"{draw['seconds']:.0f}"])
    rows.append(["union", "", "", "", len(union), *by_region(union), "", len(union), ""])
    rows.append(["die", "", "", "", grid.total, *(sizes[name] for name in names), "", "", ""])
    header = ["draw", "verdict", "violations", "stock markers", "windows", *names, "new", "union so far", "time (s)"]

    unchecked = set(region) - union
    listing = [f"{'line':>4}  {'y0':>6}  {'y1':>6}  {'region':<11}  {'count':>5}  unchecked from x0 to x1 (um)"]
    for line in range(grid.lines):
        columns = [column for column in range(grid.columns) if (column, line) in unchecked]
        spans = []
        for column in columns:
            if spans and spans[-1][1] == column - 1:
                spans[-1][1] = column
            else:
                spans.append([column, column])
        listing.append(f"{line:4d}  {grid.ys[line]:6.2f}  {grid.ys[line + 1]:6.2f}  {line_name(region, grid, line):<11}  "
                       f"{len(columns):5d}  " + " ".join(f"{grid.xs[first]:.2f}-{grid.xs[last + 1]:.2f}" for first, last in spans))
    seeds = [draw["seed"] for draw in draws if draw["seed"]]
    placement, gap_note = region_note(regions)
    return "\n".join([
        f".. Generated by scripts/drc_draws.py from the draws' own folders in {args.out}. Do not edit.",
        "",
        f"Draw budget, fixed beforehand: the default draw and the seeded draws {', '.join(map(str, seeds)) or 'none'}, "
        f"of a budget of {len(BUDGET_SEEDS)} (seeds {BUDGET_SEEDS[0]} to {BUDGET_SEEDS[-1]}), {BUDGET_PARALLEL} at a time. "
        f"The die has {grid.total} windows ({grid.columns} columns by {grid.lines} lines). "
        f"{placement}"
        f"A window belongs to the region of its centre. The verdict is the drc check's; violations are markers "
        f"in rules beyond the stock ones, and stock markers, in rules that stock blocks break too, are not judged.",
        "",
        ".. table:: DRC windows checked, by draw and region",
        "",
        *("   " + line for line in rst_table(header, rows).splitlines()),
        "",
        f"Windows that no draw took: {len(unchecked)} of {grid.total}, "
        + ", ".join(f"{count} in the {name}" for name, count in zip(names, by_region(unchecked)))
        + f". They are listed by line of windows, from south to north, as spans of x; {gap_note}",
        "",
        "::",
        "",
        *("   " + line for line in listing),
        "",
    ])


def line_name(region, grid, line):
    """A line of windows is named after its band: the logic strip, or the SRAM row or blocks above it."""
    names = {region[column, line] for column in range(grid.columns)}
    if "logic strip" in names:
        return "logic strip"
    if "SRAM row" in names:
        return "SRAM row"
    return "SRAM blocks"


# ECO: the windows of the changed wires

def routed_boxes(entry, units, widths):
    """Each wire and via of a DEF net, as a box in um, widened by half its layer's width."""
    boxes = []
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", entry)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part.split("+")[0])
        layer = tokens[0]
        half = widths.get(layer, 0.0) / 2
        points, position, k = [], None, 1
        while k < len(tokens):
            if tokens[k] == "(":
                values = tokens[k + 1:tokens.index(")", k)]
                if tokens[k - 1] == "RECT" and position:
                    x0, y0, x1, y1 = (float(value) / units for value in values[:4])
                    boxes.append((position[0] + x0, position[1] + y0, position[0] + x1, position[1] + y1))
                else:
                    x = position[0] if values[0] == "*" else float(values[0]) / units
                    y = position[1] if values[1] == "*" else float(values[1]) / units
                    position = (x, y)
                    points.append(position)
                k = tokens.index(")", k) + 1
            else:
                k += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        for x, y in points:
            boxes.append((x - half, y - half, x + half, y + half))
    return boxes


def layer_widths(platform):
    widths, layer = {}, None
    for path in Path(platform, "lef").glob("*tech*.lef"):
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(fields[1])
            elif fields[:1] == ["END"]:
                layer = None
    if not widths:
        raise Failure(f"no technology LEF with layer widths under {platform}/lef")
    return widths


def eco_windows(args, grid):
    """The changed nets (args.nets, one a line) and {window: nets} of the windows their wires touch."""
    names = [line.split("#")[0].strip() for line in Path(args.nets).read_text().splitlines()]
    names = [design_files.plain(name) for name in names if name]
    if not names:
        raise Failure(f"{args.nets} names no net")
    units, _, nets = read_def(args.def_file)
    widths = layer_widths(args.platform)
    windows = {}
    for name in names:
        if name not in nets:
            raise Failure(f"{args.def_file} has no net {name}")
        boxes = routed_boxes(nets[name], units, widths)
        if not boxes:
            raise Failure(f"{args.def_file}: net {name} has no routed wire")
        columns, lines = grid.touched(np.array(boxes), 0.0)
        for box in range(len(boxes)):
            for column in np.flatnonzero(columns[box]):
                for line in np.flatnonzero(lines[box]):
                    windows.setdefault((int(column), int(line)), set()).add(name)
    return names, windows


def preview_seed(seed, args, grid):
    """The windows that a draw of this seed takes, read from its cuts, which the check writes
    before the deck runs on the first of them; the run is then stopped and its folder removed."""
    folder = Path(args.scratch) / draw_name(seed)
    shutil.rmtree(folder, ignore_errors=True)
    command = ["signoff", "run", args.config, "--only", "drc", "-j", "1", "--out", str(folder), "--seed", str(seed)]
    for define in args.define:
        command += ["-D", define]
    with open(Path(args.scratch) / f"{draw_name(seed)}.log", "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        start = time.monotonic()
        try:
            while not list((folder / "drc").glob("window*.lyrdb")):
                if process.poll() is not None:
                    raise Failure(f"the preview of seed {seed} ended before its deck ran (exit {process.returncode})")
                if time.monotonic() - start > 1800:
                    raise Failure(f"the preview of seed {seed} wrote no deck result in 30 minutes")
                time.sleep(5)
            cuts = sorted((folder / "drc").glob("window*.gds"))
            windows = {window_of(grid, cut) for cut in cuts}
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
    shutil.rmtree(folder, ignore_errors=True)
    if len(windows) != len(cuts):
        raise Failure(f"seed {seed}: {len(cuts)} cuts map to {len(windows)} windows")
    return seed, windows


def command_preview(args):
    """Seeds, in order, whose draws take a window of the changed wires that no draw run so far
    (the draws in --seeds) and no seed chosen before has taken; each is only previewed here,
    and the seeds chosen must then be run in full."""
    grid = Grid(args.gds, args.top)
    Path(args.scratch).mkdir(parents=True, exist_ok=True)
    draws = [] if args.seeds == "none" else read_draws(args, grid)
    _, windows = eco_windows(args, grid)
    open_windows = set(windows) - set().union(*(draw["windows"] for draw in draws))
    print(f"{len(windows)} windows of the changed wires, {len(open_windows)} not taken by the draws run so far")
    chosen = []
    candidates = parse_seeds(args.candidates)
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        for seed, taken in pool.map(lambda seed: preview_seed(seed, args, grid), candidates):
            new = open_windows & taken
            print(f"seed {seed}: takes {len(taken & set(windows))} windows of the changed wires, {len(new)} not taken before")
            if new:
                chosen.append(seed)
                open_windows -= new
    print(f"chosen seeds: {' '.join(map(str, chosen)) or 'none'}")
    if open_windows:
        print(f"FAIL: {len(open_windows)} windows of the changed wires are taken by no candidate seed: "
              + ", ".join(f"({column}, {line})" for column, line in sorted(open_windows)))
        return 1
    print("PASS: the chosen seeds take every window of the changed wires that is still open")
    return 0


def command_eco(args):
    grid = Grid(args.gds, args.top)
    draws = read_draws(args, grid)
    checked = {}
    for draw in draws:
        for window in draw["windows"]:
            checked.setdefault(window, []).append(draw["name"])

    names, windows = eco_windows(args, grid)

    unchecked = 0
    print(f"{len(names)} changed nets hold wires in {len(windows)} windows")
    for window in sorted(windows, key=lambda window: (window[1], window[0])):
        by = checked.get(window, [])
        unchecked += not by
        corners = "{:7.2f} {:7.2f} {:7.2f} {:7.2f}".format(*grid.box(window))
        print(f"({window[0]:2d}, {window[1]:2d})  {corners}  {len(windows[window]):3d} nets  "
              + (f"checked by {', '.join(by)}" if by else "UNCHECKED"))
    failed = [draw["name"] for draw in draws if draw["verdict"] != "PASS"]
    if failed:
        print(f"FAIL: {len(failed)} draws did not pass: {', '.join(failed)}")
    if unchecked:
        print(f"FAIL: {unchecked} of {len(windows)} windows of the changed wires unchecked; add draws")
    if failed or unchecked:
        return 1
    print(f"PASS: every window of the changed wires checked, by {len(draws)} draws")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draws of the sign-off drc check and their coverage")
    parser.add_argument("--out", default="build/drc", help="folder of the draws")
    parser.add_argument("--gds", required=True, help="the layout's GDS, as the configuration names it")
    parser.add_argument("--top", default="gharial_cce")
    parser.add_argument("--seeds", default=" ".join(["default"] + [str(seed) for seed in BUDGET_SEEDS]),
                        help="the draws, 'default' or a seed each, with spaces between them")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run the draws")
    run.add_argument("--config", required=True)
    run.add_argument("-D", dest="define", action="append", default=[], help="passed to the sign-off command")
    run.add_argument("--parallel", type=int, default=BUDGET_PARALLEL)
    run.add_argument("--again", action="store_true", help="run draws that were run before on this layout too")
    table = commands.add_parser("table", help="the coverage table of the draws")
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--platform", required=True)
    table.add_argument("--write", required=True, help="the rst file to write")
    table.add_argument("--jobs", type=int, default=4, help="processes that read the cuts")
    eco = commands.add_parser("eco", help="the windows of an ECO's changed nets, against the draws")
    eco.add_argument("--def", dest="def_file", required=True)
    eco.add_argument("--platform", required=True)
    eco.add_argument("--nets", required=True, help="changed nets, one a line")
    eco.add_argument("--jobs", type=int, default=4, help="processes that read the cuts")
    preview = commands.add_parser("preview", help="seeds whose draws take the ECO's open windows, by their cuts alone")
    preview.add_argument("--config", required=True)
    preview.add_argument("-D", dest="define", action="append", default=[], help="passed to the sign-off command")
    preview.add_argument("--def", dest="def_file", required=True)
    preview.add_argument("--platform", required=True)
    preview.add_argument("--nets", required=True, help="changed nets, one a line")
    preview.add_argument("--candidates", required=True, help="seeds to preview, in order")
    preview.add_argument("--scratch", required=True, help="folder for the stopped runs")
    preview.add_argument("--parallel", type=int, default=BUDGET_PARALLEL)
    preview.add_argument("--jobs", type=int, default=4, help="processes that read the cuts")
    args = parser.parse_args()
    try:
        return {"run": command_run, "table": command_table, "eco": command_eco,
                "preview": command_preview}[args.command](args)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
