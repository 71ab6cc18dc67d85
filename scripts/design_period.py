"""Prints the core clock period in ns of a design file (design.json or design_900.json): the
period of its first clock, which the sign-off bench also takes. Every script of a speed grade
reads its period from here."""

import json
import sys


def period_ns(path):
    clocks = json.load(open(path))["clocks"]
    if not clocks or "period_ns" not in clocks[0]:
        raise SystemExit(f"no clock period in {path}")
    return float(clocks[0]["period_ns"])


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: design_period.py DESIGN_FILE")
    print(f"{period_ns(sys.argv[1]):g}")
