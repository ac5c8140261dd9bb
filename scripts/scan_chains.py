#!/usr/bin/env python3
"""Scan chains of a structural netlist, from each scan_in[k] to scan_out[k].

Chains are followed through buffers and inverters, and through the chains of
every partition whose netlist is given too.
Usage: scan_chains.py NETLIST... --top MODULE --chains N --table FILE
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_IN = re.compile(r"^scan_in(?:\[(\d+)\])?$")
SCAN_OUT = re.compile(r"^scan_out(?:\[\d+\])?$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def expand(tokens, widths):
    """Splits one connection into single-bit nets, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, group = [], []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expand(group, widths)
                group = []
            else:
                group.append(token)
        return bits + expand(group, widths)
    name = plain(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        span = (int(tokens[2]), int(tokens[4]))
    elif name in widths:
        span = widths[name]
    else:
        return [name]
    step = -1 if span[0] >= span[1] else 1
    return [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]


def parse(path, modules):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position, module, widths = 0, None, {}
    while position < len(tokens):
        if tokens[position] == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword == "module":
            module = Module(plain(statement[1]))
            modules[module.name] = module
            widths = {}
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            body, span = statement[1:], None
            if body and body[0] == "[":
                span, body = (int(body[1]), int(body[3])), body[5:]
            for name in (plain(item) for item in body if item != ","):
                if span:
                    widths[name] = span
                if keyword != "wire":
                    module.ports[name] = (keyword, span)
        elif keyword == "assign":
            split = statement.index("=")
            module.assigns += zip(expand(statement[1:split], widths), expand(statement[split + 1:], widths))
        elif keyword not in ("reg", "supply0", "supply1", "tri", "parameter", "localparam"):
            pins, cursor = {}, 3
            while cursor < len(statement) - 1:
                if statement[cursor] != ".":
                    cursor += 1
                    continue
                depth, close = 0, cursor + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    if depth == 0:
                        break
                    close += 1
                pins[plain(statement[cursor + 1])] = expand(statement[cursor + 3:close], widths)
                cursor = close + 1
            module.instances[plain(statement[1])] = (plain(keyword), pins)


def pin_bit(pins, pin, bit):
    if f"{pin}[{bit}]" in pins:
        return pins[f"{pin}[{bit}]"][0]
    nets = pins.get(pin, [])
    return nets[len(nets) - 1 - bit] if bit < len(nets) else None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}
        self.chained = {}

    def next_stops(self, module, sinks, net):
        """Chain elements that a net reaches through buffers and inverters."""
        found, frontier, seen = [], [(net, False)], set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if SCAN_OUT.match(net):
                found.append(("port", net, inverted))
            for name, pin, bit in sinks.get(net, []):
                if name is None:
                    frontier.append((pin, inverted))
                    continue
                master, pins = module.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master in self.modules and SCAN_IN.match(pin):
                    index = SCAN_IN.match(pin).group(1)
                    found.append(("block", (name, int(index) if index else bit), inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    frontier.append((pins["Y"][0], inverted ^ bool(INVERTER.match(master))))
        return found

    def trace(self, name):
        """Chains of a module by index, as (flip-flops, inverted, first, last) or None, and the problems."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        sinks = {}
        for instance, (_, pins) in module.instances.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    sinks.setdefault(net, []).append((instance, pin, len(nets) - 1 - position))
        for left, right in module.assigns:
            sinks.setdefault(right, []).append((None, left, 0))

        span = module.ports.get("scan_in", (None, None))[1]
        count = abs(span[0] - span[1]) + 1 if span else int("scan_in" in module.ports)
        chains, problems, chained = {}, [], set()
        for index in range(count):
            chains[index] = None
            net, flops, inverted, first, last, visited = f"scan_in[{index}]", 0, False, None, None, set()
            while True:
                stops = self.next_stops(module, sinks, net)
                if len(stops) != 1:
                    what = "stops" if not stops else f"forks into {len(stops)} branches"
                    problems.append(f"chain {index} {what} after {flops} flip-flops (last {last or 'none'})")
                    break
                kind, item, flip = stops[0]
                inverted ^= flip
                if kind == "port":
                    if item == f"scan_out[{index}]":
                        chains[index] = (flops, inverted, first, last)
                    else:
                        problems.append(f"chain {index} ends at {item}")
                    break
                if item in visited:
                    problems.append(f"chain {index} loops at {item}")
                    break
                visited.add(item)
                if kind == "flop":
                    # SDFH stores the complement of SI at QN
                    flops += 1
                    chained.add(item)
                    inverted = not inverted
                    first, last = first or item, item
                    net = module.instances[item][1]["QN"][0]
                    continue
                instance, inner = item
                master, pins = module.instances[instance]
                segment = self.trace(master)[0].get(inner)
                net = pin_bit(pins, "scan_out", inner)
                if segment is None or net is None:
                    problems.append(f"chain {index} enters {instance} at scan_in[{inner}] and does not come back")
                    break
                flops += segment[0]
                inverted ^= segment[1]
                first, last = first or f"{instance}/{segment[2]}", f"{instance}/{segment[3]}"
        self.traced[name] = (chains, problems)
        self.chained[name] = chained
        return chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        parse(path, modules)
    if arguments.top not in modules:
        print(f"SCAN TRACE FAIL: no module {arguments.top}")
        return 1
    tracer = Tracer(modules)
    chains, problems = tracer.trace(arguments.top)
    problems = list(problems)
    if len(chains) != arguments.chains:
        problems.append(f"{len(chains)} scan_in ports, {arguments.chains} chains expected")

    with open(arguments.table, "w") as table:
        for index, chain in sorted(chains.items()):
            table.write(f"{index} {chain[0] if chain else -1} {int(chain[1]) if chain else 0}\n")
            if chain:
                polarity = "inverted" if chain[1] else "true"
                print(f"chain {index:2d}: {chain[0]:5d} flip-flops, {polarity}, {chain[2] or '-'} .. {chain[3] or '-'}")

    scan_flops = sum(1 for master, _ in modules[arguments.top].instances.values() if SCAN_FLOP.match(master))
    unchained = scan_flops - len(tracer.chained[arguments.top])
    if unchained:
        print(f"note: {unchained} scan flip-flops of {arguments.top} are on no chain")
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print(f"SCAN TRACE FAIL: {arguments.top}, {len(problems)} problems")
        return 1
    print(f"SCAN TRACE PASS: {arguments.top}, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
