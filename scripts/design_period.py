"""Prints the core clock period in ns of a design file (design.json or design_900.json): the
period of its first clock, which the sign-off bench also takes. Every script of a speed grade
reads its period from here. With --precision it prints instead the coarsest simulation time
precision in which half of that period is a whole number of steps (1ps at 1.25 ns, 100fs at
1.111 ns), so that a simulated clock keeps the period exactly."""

import json
import sys

PRECISIONS = (("1ps", 1000), ("100fs", 10000), ("10fs", 100000), ("1fs", 1000000))


def period_ns(path):
    clocks = json.load(open(path))["clocks"]
    if not clocks or "period_ns" not in clocks[0]:
        raise SystemExit(f"no clock period in {path}")
    return float(clocks[0]["period_ns"])


def precision(period):
    """The precision's name and its steps per ns."""
    for name, steps_per_ns in PRECISIONS:
        half = period * steps_per_ns / 2
        if abs(half - round(half)) < 1e-6:
            return name, steps_per_ns
    raise SystemExit(f"half of {period:g} ns is not a whole number of femtoseconds")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--precision":
        print(precision(period_ns(sys.argv[2]))[0])
    elif len(sys.argv) == 2:
        print(f"{period_ns(sys.argv[1]):g}")
    else:
        raise SystemExit("usage: design_period.py [--precision] DESIGN_FILE")
