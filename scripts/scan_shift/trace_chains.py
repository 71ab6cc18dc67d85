#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced from scan_in[i] through SI and QN."""
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:={}#]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first


def net_name(tokens, position):
    """Reads a net reference (name, name[bit] or a constant) and returns it with the next position."""
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    statements = []
    statement = []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        elif token == "endmodule":
            statements.append(statement)
            statements.append([token])
            statement = []
        else:
            statement.append(token)

    netlist = Netlist()
    connections = []
    module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = statement[1].lstrip("\\")
            continue
        if head == "endmodule":
            module = None
            continue
        if module != top or head in KEYWORDS:
            continue
        if head == "assign":
            left, after = net_name(statement, 1)
            right, _ = net_name(statement, after + 1)
            connections.append((left, right))
            continue
        # cell instance: CELL NAME ( .PIN ( NET ) , ... )
        instance = statement[1].lstrip("\\")
        if instance in netlist.cells:
            raise ValueError(f"instance {instance} appears twice")
        netlist.cells[instance] = head
        pins = {}
        index = 2
        while index < len(statement):
            if statement[index] == "." and statement[index + 2] == "(":
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    index += 4
                    continue
                net, index = net_name(statement, index + 3)
                pins[pin] = net
            else:
                index += 1
        netlist.pins[instance] = pins

    for left, right in connections:
        netlist.join(left, right)
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            netlist.loads[netlist.net(net)].append((instance, pin))
    return netlist


def next_links(netlist, net, ports):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found = []
    pending = [(netlist.net(net), 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            found.append(("port", ports[current], inversions))
        for instance, pin in netlist.loads[current]:
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((netlist.net(output), inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace(netlist, count):
    ports = {netlist.net(f"scan_out[{chain}]"): chain for chain in range(count)}
    chains = []
    errors = []
    on_chain = {}
    places = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            links = next_links(netlist, net, ports)
            where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
            if len(links) != 1:
                names = ", ".join(str(link[1]) for link in links[:4]) or "nothing"
                errors.append(f"chain {chain}: {where} the scan path reaches {len(links)} scan inputs or outputs ({names})")
                break
            kind, target, path_inversions = links[0]
            inversions += path_inversions
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in on_chain:
                errors.append(f"chain {chain}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            places[target] = (chain, len(flops), inversions % 2)
            flops.append(target)
            inversions += 1
            net = netlist.pins[target].get("QN")
            if net is None:
                errors.append(f"chain {chain}: {target} has no QN connection")
                break
        chains.append((chain, len(flops), inversions % 2, flops[0] if flops else "-", flops[-1] if flops else "-"))

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    if not scan_flops:
        errors.append("no scan flops: the chains are not stitched in this netlist")
    missed = [name for name in scan_flops if name not in on_chain]
    if missed:
        errors.append(f"{len(missed)} scan flops on no chain, such as {missed[0]}")
    lengths = [length for _, length, _, _, _ in chains]
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
    return chains, places, len(scan_flops), errors


def find_flop(netlist, name):
    """Instances of a named flop: the instance itself, or the flop of a register named as in the
    RTL, which synthesis writes with a suffix such as $_DFF_P_."""
    name = name.lstrip("\\")
    if name in netlist.cells:
        return [name]
    return sorted(instance for instance in netlist.cells if instance.startswith(name + "$"))


def place_named(netlist, names, chains, places):
    """Chain, position from scan_in and inversion parity from scan_in to the SI pin of each
    named flop, with the faults of those that are not on exactly one chain."""
    found = []
    errors = []
    for name in names:
        instances = find_flop(netlist, name)
        if len(instances) != 1:
            listed = ", ".join(instances[:4]) or "no instance"
            errors.append(f"named flop {name}: {len(instances)} instances match ({listed})")
            continue
        instance = instances[0]
        if instance not in places:
            cell = netlist.cells[instance]
            errors.append(f"named flop {name}: {instance} ({cell}) is on no chain")
            continue
        chain, position, parity = places[instance]
        found.append((name, instance, chain, position, parity, chains[chain][1]))
    return found, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="gharial_cce")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--flop", action="append", default=[],
                        help="a flop that must be on a chain (instance or RTL register name), repeatable")
    parser.add_argument("--flops-output", help="table of the named flops: chain, position, parity, instance")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    if not netlist.cells:
        print(f"no cells of {arguments.top} in {arguments.netlist}")
        return 1
    chains, places, scan_flops, errors = trace(netlist, arguments.chains)
    named, named_errors = place_named(netlist, arguments.flop, chains, places)
    errors += named_errors

    with open(arguments.output, "w") as handle:
        for chain, length, parity, _, _ in chains:
            handle.write(f"{chain} {length} {parity}\n")
    print(f"{scan_flops} scan flops in {arguments.netlist}")
    print("chain  length  inverting  first flop .. last flop")
    for chain, length, parity, first, last in chains:
        print(f"{chain:5d}  {length:6d}  {'yes' if parity else 'no':9s}  {first} .. {last}")
    if arguments.flops_output:
        with open(arguments.flops_output, "w") as handle:
            for _, instance, chain, position, parity, _ in named:
                handle.write(f"{chain} {position} {parity} {instance}\n")
    for name, instance, chain, position, parity, length in named:
        print(f"named flop {name}: {instance} on chain {chain}, position {position} of {length} from scan_in, "
              f"{'inverted' if parity else 'not inverted'} at SI")
    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
