#!/usr/bin/env python3
"""Writes the [frozen] except list and the change's goals of a late-change sign-off configuration.

Usage: frozen_except.py START_DEF FROZEN_NETLIST NETLIST CONFIG --lef LEF... --registers GLOB --keep-out X1 Y1 X2 Y2
         --spare-reach UM --isolator MASTER --macro-margin UM --repeat-length UM --repeater MASTER
         [--input-links NAME MASTER...] [--check CHANGES_RPT]

START_DEF is the routed DEF that the change starts from, FROZEN_NETLIST the
netlist it was built from and NETLIST the resynthesized one. The change is worked out on the DEF's connectivity as
the layout stage makes it: the registers named by GLOB take their data input
from NETLIST's cone, which must be one gate behind registers, the registers
of FROZEN_NETLIST that NETLIST lacks leave their scan chains, and the cells whose outputs then
reach no pin or port are removed, back along their inputs. Each changed
register gets a driver of its own. A driver whose source register lies inside
the keep-out box moves to the box's edge, as the stage decides it from the
macros, and gets an isolator beside that register, and a driver further than
the repeat length from its register gets a repeater. Each cell of the input
links leaves its link, and is replaced by a new cell unless its master reads
"none".

The except list and the goals cells_removed, cells_added and nets_rerouted
are written into CONFIG. cells_added is a range, since a spare of the same
kind within reach may serve a driver in place of a new cell. With --check,
the removed cells of the stage's change report must be exactly those found
here.
"""
import argparse
import collections
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"frozen_except: {message}")


def read_lefs(paths):
    """Each macro's pin directions, and whether it is a block."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            block = re.search(r"^\s*CLASS BLOCK", body, re.M) is not None
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            masters[match.group(1)] = (pins, block, (float(size.group(1)), float(size.group(2))) if size else (0, 0))
    if not masters:
        fail("no macro in the LEF files")
    return masters


def read_def(path, masters):
    """Components (name to master and place) and nets (name to pins and ports)."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        fail(f"{path} lacks UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        if master not in masters:
            fail(f"{name} is a {master}, which no LEF holds")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            fail(f"{name} is not placed in {path}")
        cells[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    pins = {}
    ports = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", nets.group(1), re.M | re.S):
        head = statement.split("+", 1)[0]
        name = head.split()[1].replace("\\", "")
        pins[name] = set()
        ports[name] = 0
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                ports[name] += 1
                continue
            inst = inst.replace("\\", "")
            if inst not in cells:
                fail(f"net {name} names {inst}, which is no component")
            pins[name].add((inst, pin))
    if not pins:
        fail(f"{path} has no nets")
    return cells, pins, ports


def read_netlist(path, masters):
    """Cells (name to master and pin nets), and the cell and pin that drive each net."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    cells = {}
    drivers = {}
    for statement in text.split(";"):
        match = re.match(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in masters:
            fail(f"{name} in {path} is a {master}, which no LEF holds")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\")
            if not net or re.match(r"\d+'[bh]", net) or net.startswith("{"):
                continue
            connections[pin] = net
            if masters[master][0].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)
        cells[name] = (master, connections)
    if not cells:
        fail(f"{path} has no cells")
    return cells, drivers


def is_register(master, masters):
    return "CLK" in masters[master][0]


def function(master):
    return re.sub(r"x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$", "", master)


class Change:
    """The start layout's connectivity, as the stage changes it."""

    def __init__(self, cells, pins, ports, masters):
        self.cells = dict(cells)
        self.pins = {name: set(entries) for name, entries in pins.items()}
        self.ports = ports
        self.masters = masters
        self.on = collections.defaultdict(dict)
        for net, entries in self.pins.items():
            for inst, pin in entries:
                self.on[inst][pin] = net
        self.removed = {}
        self.lost = set()
        self.gained = set()
        self.gone = set()

    def direction(self, inst, pin):
        return self.masters[self.cells[inst][0]][0].get(pin, "INPUT")

    def fixed(self, inst):
        master = self.cells[inst][0]
        return is_register(master, self.masters) or self.masters[master][1] or inst.startswith("spare_")

    def disconnect(self, inst, pin):
        net = self.on[inst].pop(pin)
        self.pins[net].discard((inst, pin))
        self.lost.add(net)
        return net

    def connect(self, inst, pin, net):
        self.on[inst][pin] = net
        self.pins[net].add((inst, pin))
        self.gained.add(net)

    def remove(self, inst, group):
        inputs = []
        for pin in list(self.on[inst]):
            net = self.disconnect(inst, pin)
            if self.direction(inst, pin) != "OUTPUT":
                inputs.append((net, pin))
        self.removed[inst] = group
        del self.cells[inst]
        return inputs

    def drop_if_empty(self, net):
        if not self.pins[net] and not self.ports[net]:
            self.gone.add(net)

    def sweep(self, queue):
        """Gates whose outputs reach nothing go, and so on back along their inputs."""
        while queue:
            net, group = queue.pop(0)
            if net in self.gone or self.ports.get(net):
                continue
            entries = self.pins[net]
            if any(self.direction(inst, pin) != "OUTPUT" for inst, pin in entries):
                continue
            for inst, pin in sorted(entries):
                if self.fixed(inst):
                    continue
                outputs = [self.on[inst][name] for name in self.on[inst] if self.direction(inst, name) == "OUTPUT"]
                if any(len(self.pins[out]) > 1 or self.ports[out] for out in outputs):
                    continue
                queue.extend((input_net, group) for input_net, _ in self.remove(inst, group))
            self.drop_if_empty(net)


def pattern(names, all_names):
    """Bracket-free globs for a group, each matching no cell outside it; names otherwise."""
    collapsed = sorted({re.sub(r"\*+", "*", re.sub(r"\[\d+\]", "*", name)) for name in names})
    members = set(names)
    found = []
    for glob in collapsed:
        matched = fnmatch.filter(all_names, glob)
        if "[" in glob or not set(matched) <= members:
            found.extend(sorted(name for name in names if fnmatch.fnmatch(name, glob)))
        else:
            found.append(glob)
    if any("[" in name for name in found):
        fail(f"{[name for name in found if '[' in name][0]} cannot be listed without brackets")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def")
    parser.add_argument("frozen_netlist")
    parser.add_argument("netlist")
    parser.add_argument("config")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--keep-out", nargs=4, type=float, required=True)
    parser.add_argument("--spare-reach", type=float, required=True)
    parser.add_argument("--isolator", required=True)
    parser.add_argument("--macro-margin", type=float, required=True)
    parser.add_argument("--repeat-length", type=float, required=True)
    parser.add_argument("--repeater", required=True)
    parser.add_argument("--input-links", nargs="*", default=[])
    parser.add_argument("--check")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    cells, pins, ports = read_def(args.start_def, masters)
    frozen_cells, _ = read_netlist(args.frozen_netlist, masters)
    new_cells, new_drivers = read_netlist(args.netlist, masters)
    links = dict(zip(args.input_links[::2], args.input_links[1::2]))
    if len(args.input_links) % 2:
        fail("--input-links takes pairs of a cell and a master")
    for master in [args.isolator, args.repeater] + [master for master in links.values() if master != "none"]:
        if master not in masters:
            fail(f"no LEF holds {master}")
    change = Change(cells, pins, ports, masters)
    start_names = list(cells)

    # registers
    new_registers = [name for name, (master, _) in new_cells.items() if is_register(master, masters)]
    changed = [name for name in new_registers if fnmatch.fnmatchcase(name, args.registers)]
    if not changed:
        fail(f"no register of {args.netlist} matches {args.registers}")
    kept = set(new_registers)
    removed_registers = [name for name, (master, _) in frozen_cells.items()
                         if is_register(master, masters) and name not in kept]
    for name in changed + removed_registers:
        if name not in cells:
            fail(f"register {name} is not in {args.start_def}")

    # sources of the new drivers, one gate behind registers
    low_x, low_y, high_x, high_y = args.keep_out
    sources = []
    for name in changed:
        data = new_cells[name][1].get("D")
        if data not in new_drivers:
            fail(f"the data input of {name} has no driver in {args.netlist}")
        gate, output = new_drivers[data]
        master, connections = new_cells[gate]
        if is_register(master, masters):
            fail(f"{name} takes its data straight from register {gate}; a gate is expected")
        inputs = []
        for pin, net in sorted(connections.items()):
            if pin == output:
                continue
            source = new_drivers.get(net, (None, None))[0]
            if source is None or not is_register(new_cells[source][0], masters) or source not in cells:
                fail(f"input {pin} of {gate} ({name}) is not driven by a register of the layout")
            output_pin = new_drivers[net][1]
            if output_pin not in change.on[source]:
                fail(f"{source}/{output_pin} drives no net in {args.start_def}")
            inputs.append((source, change.on[source][output_pin]))
        sources.append((name, function(master), inputs))

    # the merge registers' old inputs
    queue = [(change.disconnect(name, "D"), "fan-in") for name in changed if "D" in change.on[name]]
    change.sweep(queue)

    # removed registers leave their scan chains, clock gates last
    gates = [name for name in removed_registers if "SI" not in masters[cells[name][0]][0]]
    for name in removed_registers:
        if name in gates:
            continue
        chain = change.on[name].get("SI")
        for pin in [pin for pin in change.on[name] if change.direction(name, pin) == "OUTPUT"]:
            net = change.on[name][pin]
            if change.ports[net]:
                fail(f"removed register {name} drives a port")
            for inst, load in sorted(change.pins[net] - {(name, pin)}):
                if load != "SI" and not re.match(r"(BUF|HB)", change.cells[inst][0]):
                    fail(f"removed register {name} drives {inst}/{load}, which is no scan link")
                change.disconnect(inst, load)
                change.connect(inst, load, chain)
        inputs = change.remove(name, "registers")
        for net in {net for net in change.lost if not change.pins[net]}:
            change.drop_if_empty(net)
        change.sweep([(net, "clock tree" if pin == "CLK" else "data") for net, pin in inputs])
    for name in gates:
        output = change.on[name].get("GCLK")
        if output and len(change.pins[output]) > 1:
            fail(f"clock gate {name} still drives a clock")
        inputs = change.remove(name, "clock gates")
        if output:
            change.drop_if_empty(output)
        change.sweep([(net, "clock buffers" if pin == "CLK" else "data") for net, pin in inputs])

    # input links
    for name, master in links.items():
        if name not in change.cells:
            fail(f"input link cell {name} is not in {args.start_def}, or the change removes it already")
        source = change.on[name].get("A")
        output = change.on[name].get("Y")
        if not (source and output):
            fail(f"input link cell {name} has no A or Y")
        change.remove(name, "bypassed" if master == "none" else "replaced")
        if master == "none":
            for inst, pin in sorted(change.pins[output]):
                change.disconnect(inst, pin)
                change.connect(inst, pin, source)
            change.drop_if_empty(output)

    # new cells and the nets they touch
    blocks = []
    for name, (master, x, y, orient) in cells.items():
        if masters[master][1]:
            width, height = masters[master][2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x, y, x + width, y + height))

    def over_macro(x, y, margin):
        return any(x + margin > x1 and x - margin < x2 and y1 <= y <= y2 for x1, y1, x2, y2 in blocks)

    drivers = len(changed)
    isolators = repeaters = 0
    places = []
    for name, stem, inputs in sources:
        _, register_x, register_y, _ = cells[name]
        _, x, y, _ = cells[inputs[0][0]]
        for source, net in inputs:
            change.gained.add(net)
        if low_x < x < high_x and low_y < y < high_y:
            isolators += len(inputs)
            places += [(args.isolator, cells[source][1], cells[source][2]) for source, _ in inputs]
            up = register_y >= high_y and not over_macro(x, high_y + args.macro_margin, args.macro_margin)
            y = high_y if up else low_y
        places.append((stem, x, y))
        length = abs(x - register_x) + abs(y - register_y)
        if length > args.repeat_length:
            repeaters += 1
            places.append((args.repeater, (x + register_x) / 2, (y + register_y) / 2))
    spares = set()
    for kind, x, y in places:
        for spare, (master, spare_x, spare_y, _) in cells.items():
            if spare.startswith("spare_") and function(master) == function(kind) \
                    and abs(spare_x - x) + abs(spare_y - y) <= args.spare_reach:
                spares.add(spare)
    replaced = sum(master != "none" for master in links.values())
    added_max = drivers + isolators + repeaters + replaced
    added_min = added_max - len(spares)
    changed_nets = {net for net in change.lost | change.gained if net not in change.gone}
    new_nets = drivers + isolators + repeaters
    rerouted = len(changed_nets) + new_nets + len(spares) + len(change.gone)

    # check against the stage's change report
    if args.check:
        try:
            report = open(args.check).read().splitlines()
        except OSError as error:
            fail(f"cannot read the change report: {error}")
        reported = set()
        for line in report:
            words = line.split()
            if words and words[0] == "removed":
                reported.add(words[1].replace("\\", ""))
        if not reported:
            fail(f"{args.check} lists no removed cell")
        if reported != set(change.removed):
            only_here = sorted(set(change.removed) - reported)
            only_there = sorted(reported - set(change.removed))
            fail(f"the change report removes {len(reported)} cells against {len(change.removed)} found here"
                 f" (first found here only: {only_here[:1]}, first reported only: {only_there[:1]})")

    # groups and reasons
    reasons = {
        "registers": "registers that the resynthesized netlist no longer has",
        "clock gates": "their clock gates",
        "clock tree": "the clock tree behind those gates, which drove nothing else",
        "clock buffers": "clock buffers ahead of those gates, which drove nothing else",
        "fan-in": "the old data inputs of the merge registers, which take drivers of their own",
        "data": "logic, repair and hold buffers that fed only the removed registers and their gates' enables",
        "bypassed": "a hold buffer of an input link that the stage takes out for setup",
        "replaced": "hold buffers of input links that the stage replaces for hold",
    }
    groups = collections.defaultdict(list)
    for name, group in change.removed.items():
        groups[group].append(name)
    lines = []
    for group in reasons:
        if not groups[group]:
            continue
        lines.append(f"  # {reasons[group]} ({len(groups[group])})")
        names = [f'"{name}"' for name in pattern(groups[group], start_names)]
        line = " "
        for name in names:
            if len(line) + len(name) + 2 > 110:
                lines.append(line.rstrip())
                line = " "
            line += f" {name},"
        lines.append(line.rstrip())
    except_text = "except = [\n" + "\n".join(lines) + "\n]"

    config = open(args.config).read()
    config, count = re.subn(r"^except = \[\n.*?^\]", lambda _: except_text, config, flags=re.M | re.S)
    if count != 1:
        fail(f"{args.config} has no except list")
    for figure, low, high in (("cells_added", added_min, added_max),
                              ("cells_removed", len(change.removed), len(change.removed)),
                              ("nets_rerouted", None, rerouted)):
        bounds = (f"min = {low}\n" if low is not None else "") + f"max = {high}\n"
        config, count = re.subn(rf'^(figure = "{figure}"\n)(?:(?:min|max) = \d+\n)+',
                                lambda match: match.group(1) + bounds, config, flags=re.M)
        if count != 1:
            fail(f"{args.config} has no goal {figure}")
    open(args.config, "w").write(config)
    summary = ", ".join(f"{len(names)} {group}" for group, names in groups.items() if names)
    print(f"frozen_except: {len(change.removed)} cells removed ({summary}); {added_min} to {added_max} added"
          f" ({drivers} drivers, {isolators} isolators, {repeaters} repeaters, {replaced} replacements,"
          f" {len(spares)} spares within reach); at most {rerouted} nets rerouted")


if __name__ == "__main__":
    main()
