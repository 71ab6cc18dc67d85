#!/usr/bin/env python3
"""Copy a LEF abstract with the shapes of two pins exchanged."""

import re
import sys


def main():
    source, target, first, second = sys.argv[1:5]
    text = open(source).read()
    ports = {}
    for pin in (first, second):
        found = re.search(rf"^(\s*PIN {re.escape(pin)}\n)(.*?)(^\s*END {re.escape(pin)}\n)", text, re.M | re.S)
        if not found:
            sys.exit(f"{source} has no pin {pin}")
        port = re.search(r"^\s*PORT\n.*?^\s*END\n", found.group(2), re.M | re.S)
        if not port:
            sys.exit(f"{source}: pin {pin} has no PORT")
        ports[pin] = (found.start(2) + port.start(), found.start(2) + port.end(), port.group(0))
    (start_a, end_a, port_a), (start_b, end_b, port_b) = sorted(ports.values())
    text = text[:start_a] + port_b + text[end_a:start_b] + port_a + text[end_b:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
