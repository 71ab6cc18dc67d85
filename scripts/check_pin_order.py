#!/usr/bin/env python3
"""Compare the pins of the block's LEF abstract with the pin order that the integration notes publish."""

import argparse
import os
import re
import sys

EDGES = ("west", "east", "north", "south")
INCLUDE = re.compile(r"^\.\.\s+include::\s*(\S+)\s*$")


def order_lines(path):
    """(source, line number, text) of the pin order in a plain list or in a reStructuredText document.

    A document publishes the list either as a literal include of a list file or as a literal
    block of 'EDGE PIN' lines; both are read as the reader of the document sees them.
    """
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not path.endswith(".rst"):
        return [(path, number, line) for number, line in enumerate(lines, 1)]
    found = []
    literal = False
    for number, line in enumerate(lines, 1):
        if literal:
            if not line.strip() or line.startswith((" ", "\t")):
                if line.split()[:1] and line.split()[0] in EDGES:
                    found.append((path, number, line))
                continue
            literal = False
        match = INCLUDE.match(line.strip())
        if match:
            options = [option.strip() for option in lines[number:number + 3]]
            if ":literal:" in options:
                included = os.path.join(os.path.dirname(path), match.group(1))
                with open(included) as handle:
                    found.extend((included, index, text) for index, text in enumerate(handle.read().splitlines(), 1))
        elif line.rstrip().endswith("::") or line.strip().startswith(".. code-block::"):
            literal = True
    if not found:
        raise ValueError(f"{path}: publishes no pin order")
    return found


def read_order(path, published=None):
    """Pins of each edge in the stated order. With published, the order must come from that
    pin order file alone, as the part's document includes it."""
    order = {edge: [] for edge in EDGES}
    seen = set()
    lines = order_lines(path)
    if published is not None:
        sources = {os.path.relpath(source) for source, number, line in lines}
        if sources != {os.path.relpath(published)}:
            raise ValueError(f"{path} publishes the pin order of {', '.join(sorted(sources))}, "
                             f"not the part's {published}")
    for source, number, line in lines:
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 2 or fields[0] not in EDGES:
            raise ValueError(f"{source}:{number}: expected 'EDGE PIN', got '{text}'")
        edge, pin = fields
        if pin in seen:
            raise ValueError(f"{source}:{number}: {pin} is listed twice")
        seen.add(pin)
        order[edge].append(pin)
    if not seen:
        raise ValueError(f"{path}: no pins")
    return order


def read_lef(path, macro_name):
    """Return the macro's size, for each signal pin the box around its shapes, and its layers."""
    size = None
    pins = {}
    layers = {}
    in_macro = False
    pin = None
    use = "SIGNAL"
    box = None
    layer = None
    pin_layers = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                in_macro = macro_name is None or fields[1] == macro_name
                if in_macro:
                    macro_name = fields[1]
                continue
            if not in_macro:
                continue
            if keyword == "SIZE" and pin is None:
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN" and pin is None:
                pin = fields[1]
                use = "SIGNAL"
                box = None
                pin_layers = set()
            elif keyword == "USE" and pin is not None:
                use = fields[1]
            elif keyword == "LAYER" and pin is not None:
                layer = fields[1]
            elif keyword == "RECT" and pin is not None:
                pin_layers.add(layer)
                values = [float(value) for value in fields[1:] if value != ";"]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: RECT needs four numbers")
                x0, y0, x1, y1 = min(values[0], values[2]), min(values[1], values[3]), \
                    max(values[0], values[2]), max(values[1], values[3])
                if box is None:
                    box = [x0, y0, x1, y1]
                else:
                    box = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            elif keyword == "END" and len(fields) > 1 and pin is not None and fields[1] == pin:
                if use not in ("POWER", "GROUND"):
                    if box is None:
                        raise ValueError(f"{path}:{number}: pin {pin} has no shape")
                    pins[pin] = box
                    layers[pin] = "+".join(sorted(pin_layers))
                pin = None
            elif keyword == "END" and len(fields) > 1 and fields[1] == macro_name:
                break
    if macro_name is None or size is None:
        raise ValueError(f"{path}: no macro with a SIZE")
    if not pins:
        raise ValueError(f"{path}: macro {macro_name} has no signal pins")
    return macro_name, size, pins, layers


def pin_edge(box, size, tolerance=0.001):
    width, height = size
    edges = []
    if abs(box[0]) <= tolerance:
        edges.append("west")
    if abs(box[2] - width) <= tolerance:
        edges.append("east")
    if abs(box[1]) <= tolerance:
        edges.append("south")
    if abs(box[3] - height) <= tolerance:
        edges.append("north")
    return edges


def placed_pins(pins, size):
    """Pins of each edge by increasing coordinate, and those that touch no edge or two."""
    placed = {edge: [] for edge in EDGES}
    stray = {}
    for pin, box in pins.items():
        edges = pin_edge(box, size)
        if len(edges) != 1:
            stray[pin] = len(edges)
            continue
        edge = edges[0]
        if edge in ("west", "east"):
            coordinate = (box[1] + box[3]) / 2
        else:
            coordinate = (box[0] + box[2]) / 2
        placed[edge].append((coordinate, pin))
    for edge in EDGES:
        placed[edge].sort()
    return placed, stray


def write_placed(path, macro, pins, layers, placed):
    with open(path, "w") as handle:
        handle.write(f"# Pins of {macro} as placed in its LEF abstract, by edge in order of increasing\n")
        handle.write("# coordinate: edge, port, layer, and the centre of the pin shape (x y, um).\n\n")
        for edge in EDGES:
            for coordinate, pin in placed[edge]:
                box = pins[pin]
                handle.write(f"{edge} {pin} {layers[pin]} {(box[0] + box[2]) / 2:.3f} {(box[1] + box[3]) / 2:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("order", nargs="?", help="pin order list, or the document that publishes it")
    parser.add_argument("--macro", default="gharial_cce")
    parser.add_argument("--pin-order", metavar="FILE", help="the part's pin order file, which the document must publish alone")
    parser.add_argument("--write", metavar="FILE", help="write the LEF's pins by edge and order, and check nothing")
    parser.add_argument("--show", type=int, default=10, help="faults listed at most")
    arguments = parser.parse_args()
    if arguments.order is None and arguments.write is None:
        parser.error("give the pin order, or --write")

    try:
        macro, size, pins, layers = read_lef(arguments.lef, arguments.macro)
        placed, stray = placed_pins(pins, size)
        if arguments.write:
            if stray:
                raise ValueError(f"{len(stray)} pins touch no edge or two, {sorted(stray)[0]} among them")
            write_placed(arguments.write, macro, pins, layers, placed)
            print(f"wrote {sum(len(placed[edge]) for edge in EDGES)} pins of {macro} to {arguments.write}")
            return 0
        order = read_order(arguments.order, arguments.pin_order)
    except (OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("FAIL pin order: an input is missing, unreadable or not the part's")
        return 1

    faults = []
    stated_edge = {pin: edge for edge in EDGES for pin in order[edge]}
    missing = sorted(set(stated_edge) - set(pins))
    extra = sorted(set(pins) - set(stated_edge))
    for pin in missing:
        faults.append(f"{pin}: in the pin order, not in the LEF")
    for pin in extra:
        faults.append(f"{pin}: in the LEF, not in the pin order")

    # Edge of each pin, and the pins of each edge by increasing coordinate
    wrong_edge = 0
    for pin, count in sorted(stray.items()):
        faults.append(f"{pin}: touches {count} edges of the {size[0]} x {size[1]} um outline")
        wrong_edge += 1
    for edge in EDGES:
        for coordinate, pin in placed[edge]:
            if pin in stated_edge and edge != stated_edge[pin]:
                faults.append(f"{pin}: on the {edge} edge, stated {stated_edge[pin]}")
                wrong_edge += 1

    out_of_order = 0
    for edge in EDGES:
        found = [pin for coordinate, pin in placed[edge] if stated_edge.get(pin) == edge]
        coordinates = [coordinate for coordinate, pin in placed[edge]]
        for first, second in zip(coordinates, coordinates[1:]):
            if second - first < 0.001:
                faults.append(f"two pins at {first:.3f} um on the {edge} edge")
        stated = [pin for pin in order[edge] if pin in found]
        for position, (pin, expected) in enumerate(zip(found, stated)):
            if pin != expected:
                faults.append(f"{edge} edge, place {position}: {pin}, stated {expected}")
                out_of_order += 1

    print(f"lef_macro {macro}")
    print(f"lef_size_um {size[0]:.3f}x{size[1]:.3f}")
    print(f"order_source {arguments.order}")
    print(f"pins_lef {len(pins)}")
    print(f"pins_order {len(stated_edge)}")
    for edge in EDGES:
        print(f"pins_{edge} {len(placed[edge])}")
    print(f"pins_missing {len(missing)}")
    print(f"pins_extra {len(extra)}")
    print(f"pins_wrong_edge {wrong_edge}")
    print(f"pins_out_of_order {out_of_order}")
    for fault in faults[:arguments.show]:
        print(f"  {fault}")
    if len(faults) > arguments.show:
        print(f"  ... {len(faults) - arguments.show} more")
    if faults:
        print(f"FAIL pin order: {len(faults)} faults")
        return 1
    print("PASS pin order: every pin on its stated edge, in the stated order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
