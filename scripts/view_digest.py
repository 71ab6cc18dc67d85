#!/usr/bin/env python3
"""Size and SHA-256 of each hand-off view, and whether a second build from the same database
gives the same bytes; where it does not, the header fields or content that differ."""

import argparse
import hashlib
import os
import re
import sys

DESIGN = "gharial_cce"
VIEWS = (
    ("layout", f"{DESIGN}.gds"),
    ("LEF abstract", f"{DESIGN}.lef"),
    ("netlist", f"{DESIGN}.v"),
    ("parasitics", f"{DESIGN}.spef"),
    ("timing model, slow", f"{DESIGN}_slow.lib"),
    ("timing model, fast", f"{DESIGN}_fast.lib"),
    ("timing model, shift, slow", f"{DESIGN}_shift_slow.lib"),
    ("timing model, shift, fast", f"{DESIGN}_shift_fast.lib"),
    ("constraints, func", f"{DESIGN}_func.sdc"),
    ("constraints, shift", f"{DESIGN}_shift.sdc"),
    ("pin list", f"{DESIGN}_pins.txt"),
)

# GDSII record names, and the records that carry dates, names and versions rather than layout
GDS_RECORDS = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME", 0x0D: "LAYER",
               0x0E: "DATATYPE", 0x10: "XY", 0x12: "SNAME"}
GDS_HEADER_RECORDS = {"HEADER": "version", "BGNLIB": "dates", "LIBNAME": "library name", "BGNSTR": "dates"}

# Text lines that carry dates and tool versions: comments, and the header keywords of SPEF
# and Liberty
TEXT_HEADER = (
    (re.compile(r"^\s*(#|//|/\*).*generated-by:"), "generated-by comment"),
    (re.compile(r"^\s*(#|//|/\*)"), "comment"),
    (re.compile(r"^(\*(?:DATE|VERSION|PROGRAM|VENDOR))\b"), None),
    (re.compile(r"^\s*(date|revision|comment)\s*:"), None),
)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_differences(first, second):
    """Names of the records that differ, or a note where the record streams part."""
    with open(first, "rb") as handle:
        a = handle.read()
    with open(second, "rb") as handle:
        b = handle.read()
    differing = {}
    position = 0
    while position < len(a):
        if position + 4 > len(b):
            return differing, f"the second file ends at byte {len(b)}"
        length = int.from_bytes(a[position:position + 2], "big")
        if length < 4 or a[position:position + 4] != b[position:position + 4]:
            return differing, f"records part at byte {position}"
        if a[position:position + length] != b[position:position + length]:
            name = GDS_RECORDS.get(a[position + 2], f"record 0x{a[position + 2]:02x}")
            differing[name] = differing.get(name, 0) + 1
        position += length
    if len(b) != len(a):
        return differing, f"the second file has {len(b) - len(a)} more bytes"
    return differing, None


def text_field(line):
    for pattern, name in TEXT_HEADER:
        match = pattern.match(line)
        if match:
            return name or match.group(1)
    return None


def text_differences(first, second):
    """Header fields whose lines differ, and the number and first place of other differing lines."""
    fields = {}
    content = 0
    first_line = None
    with open(first, "rb") as a, open(second, "rb") as b:
        number = 0
        while True:
            line_a = a.readline()
            line_b = b.readline()
            if not line_a and not line_b:
                break
            number += 1
            if line_a == line_b:
                continue
            field_a = text_field(line_a.decode("utf-8", "replace"))
            field_b = text_field(line_b.decode("utf-8", "replace"))
            if field_a and field_a == field_b:
                fields[field_a] = fields.get(field_a, 0) + 1
                continue
            content += 1
            if first_line is None:
                first_line = number
    return fields, content, first_line


def compare(first, second, digest):
    """(header only, text for the table); a file with the same bytes counts as header only."""
    if digest == sha256(second):
        return True, "yes"
    if first.endswith(".gds"):
        records, parted = gds_differences(first, second)
        header = {name: count for name, count in records.items() if name in GDS_HEADER_RECORDS}
        other = {name: count for name, count in records.items() if name not in GDS_HEADER_RECORDS}
        if parted or other:
            places = ", ".join(f"{name} ({count})" for name, count in sorted(other.items()))
            return False, "no, layout: " + (parted or places)
        kinds = sorted({GDS_HEADER_RECORDS[name] for name in header})
        return True, f"no, only {' and '.join(kinds)}: " + ", ".join(
            f"{name} ({count})" for name, count in sorted(header.items()))
    fields, content, first_line = text_differences(first, second)
    if content:
        return False, f"no, content: {content} lines from line {first_line}"
    return True, "no, header only: " + ", ".join(f"{name} ({count})" for name, count in sorted(fields.items()))


def rst_table(rows, title):
    headings = ("view", "file", "bytes", "SHA-256", "same bytes when rebuilt")
    widths = [max(len(headings[column]), *(len(row[column]) for row in rows)) for column in range(len(headings))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder of the hand-off views")
    parser.add_argument("rebuild", help="folder of a second build from the same routed database")
    parser.add_argument("--output", help="reStructuredText table for the release notes")
    arguments = parser.parse_args()

    rows = []
    faults = []
    for view, name in VIEWS:
        first = os.path.join(arguments.build, name)
        second = os.path.join(arguments.rebuild, name)
        if not os.path.isfile(first) or not os.path.isfile(second):
            faults.append(f"{name}: missing from {arguments.build if not os.path.isfile(first) else arguments.rebuild}")
            continue
        digest = sha256(first)
        header_only, text = compare(first, second, digest)
        size = os.path.getsize(first)
        rows.append((view, name, f"{size:,}", digest, text))
        print(f"{name} {size} {digest} {text}")
        if not header_only:
            faults.append(f"{name}: {text}")

    if rows and arguments.output:
        lines = [f".. Generated by scripts/view_digest.py from {arguments.build}, rebuilt in {arguments.rebuild}."
                 " Do not edit.", ""]
        lines += rst_table(rows, "Hand-off views, with the result of a second build from the same database")
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {arguments.output}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL views: {len(faults)} views missing or rebuilt with other content")
        return 1
    print("PASS views: every view rebuilt with the same content")
    return 0


if __name__ == "__main__":
    sys.exit(main())
