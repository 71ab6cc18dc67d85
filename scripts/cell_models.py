#!/usr/bin/env python3
"""Zero-delay Verilog models of the kit cells that a netlist uses, made from their Liberty functions."""

import argparse
import re
import sys

import design_files

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Expression:
    """Liberty Boolean function to Verilog: ! and ' invert, * & and adjacency are AND, + | OR, ^ XOR."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{text}' at {position}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}' in function")
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            result = f"~{self.parse_unary()}"
        elif token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in function")
            result = f"({result})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token is None or token in ("'", "*", "&", "+", "|", "^", ")"):
            raise ValueError(f"unexpected '{token}' in function")
        else:
            result = token
        while self.peek() == "'":
            self.take()
            result = f"~{result}"
        return result


def verilog(expression):
    return Expression(expression).convert()


def model(cell):
    ports = [f"input {pin}" for pin in cell.inputs()] + [f"output {pin}" for pin in cell.outputs()]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    if cell.clock_gate:
        if not cell.clock_gate.startswith("latch_posedge"):
            raise ValueError(f"{cell.name}: clock gate of kind {cell.clock_gate} has no model")
        clock = sorted(cell.clock_pins)[0]
        enables = [pin for pin in cell.inputs() if pin != clock]
        output = cell.outputs()[0]
        lines += [
            "  reg enable_latch;",
            f"  always_latch if (!{clock}) enable_latch = {' | '.join(enables)};",
            f"  assign {output} = {clock} & enable_latch;",
        ]
    elif cell.flop:
        state, complement = cell.flop["names"][:2]
        for key in ("clear", "preset"):
            if key in cell.flop:
                raise ValueError(f"{cell.name}: flops with {key} have no model")
        clocked_on = cell.flop["clocked_on"].replace(" ", "")
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        clock = clocked_on.strip("!()")
        lines += [
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            f"  always @({edge} {clock}) {state} <= {verilog(cell.flop['next_state'])};",
        ]
        for pin in cell.outputs():
            lines.append(f"  assign {pin} = {verilog(cell.functions[pin])};")
    elif cell.latch:
        raise ValueError(f"{cell.name}: latches have no model")
    else:
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, names, path):
    with open(path, "w") as handle:
        for name in sorted(names):
            handle.write(model(cells[name]) + "\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    cells = design_files.read_liberty(design_files.kit_liberty(arguments.platform, "TT", with_macros=False))
    netlist = design_files.read_netlist(arguments.netlist, cells)
    used = {cell for cell, connections in netlist.instances.values() if cell in cells}
    write_models(cells, used, arguments.output)
    print(f"models {len(used)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
