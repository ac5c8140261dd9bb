import argparse
import mmap
import re
import statistics
import sys
from pathlib import Path

# share of the netlist's nets that the SPEF may miss or add
NET_TOLERANCE = 0.05
SUPPLIES = {"VDD", "VSS"}

failures = []


def fail(message):
    failures.append(message)


def bits(declaration):
    """Bit names of 'input [7:0] name, other' style declarations."""
    match = re.match(r"\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)", declaration, re.S)
    names = [name.strip() for name in match.group(5).split(",") if name.strip()]
    if not match.group(2):
        return match.group(1), names
    high, low = int(match.group(3)), int(match.group(4))
    step = 1 if high >= low else -1
    return match.group(1), [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]


def read_netlist(path, design):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path.name}: no module {design}")
        return {}, 0
    ports, wires = {}, 0
    for statement in re.finditer(r"^\s*(input|output|inout|wire)\b[^;]*;", module.group(1), re.M):
        kind, names = bits(statement.group(0).rstrip(";"))
        if kind == "wire":
            wires += len(names)
        else:
            for name in names:
                ports[name] = kind
    if not ports:
        fail(f"{path.name}: no ports")
    return ports, wires


def liberty_groups(text):
    """(header, body) of every group at any depth."""
    stack, groups = [], []
    for match in re.finditer(r"[{}]", text):
        if match.group(0) == "{":
            line_start = text.rfind("\n", 0, match.start()) + 1
            stack.append((text[line_start:match.start()].strip(), match.end()))
        elif stack:
            header, start = stack.pop()
            groups.append((header, text[start:match.start()]))
    return groups


def read_liberty(path, design, ports, clocks):
    text = path.read_text()
    if not re.search(rf'cell\s*\(\s*"?{re.escape(design)}"?\s*\)', text):
        fail(f"{path.name}: no cell {design}")
        return None
    pins = {}
    clock_to_output = []
    for header, body in liberty_groups(text):
        pin = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', header)
        if pin:
            pins[pin.group(1)] = body
        if header.startswith("timing") and re.search(r"timing_type\s*:\s*rising_edge", body):
            for values in re.findall(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)', body, re.S):
                clock_to_output += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - SUPPLIES)
    if missing:
        fail(f"{path.name}: {len(missing)} ports without a pin, such as {missing[0]}")
    if extra:
        fail(f"{path.name}: {len(extra)} pins that the netlist lacks, such as {extra[0]}")
    clock_pins = {name for name, body in pins.items() if re.search(r"^\s*clock\s*:\s*true", body, re.M)}
    if clock_pins != set(clocks):
        fail(f"{path.name}: clock pins {sorted(clock_pins)}, against the constraints' {sorted(clocks)}")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if not re.search(rf"timing_type\s*:\s*{kind}\b", text):
            fail(f"{path.name}: no {kind} arc")
    if not clock_to_output:
        fail(f"{path.name}: no clock-to-output table")
        return None
    return statistics.median(clock_to_output)


def read_lef(path, design, ports, inside):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path.name}: no macro {design}")
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        fail(f"{path.name}: no size")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        fail(f"{path.name}: {len(missing)} ports without a pin, such as {missing[0]}")
    if not SUPPLIES <= pins:
        fail(f"{path.name}: supply pins {sorted(pins & SUPPLIES)}")
    if not size:
        return None
    width, height = float(size.group(1)), float(size.group(2))
    blockages = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
    if inside and blockages:
        outside = [rect for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", blockages.group(1))
                   if min(float(rect[0]), float(rect[1])) < 0 or float(rect[2]) > width or float(rect[3]) > height]
        if outside:
            fail(f"{path.name}: {len(outside)} blockages past the outline, such as {' '.join(outside[0])}")
    return width, height


def read_spef(path, design, nets):
    count = 0
    named = False
    with path.open() as file:
        for line in file:
            if line.startswith("*D_NET "):
                count += 1
            elif line.startswith("*DESIGN "):
                named = line.split(None, 1)[1].strip().strip('"') == design
    if not named:
        fail(f"{path.name}: not the SPEF of {design}")
    if abs(count - nets) > NET_TOLERANCE * nets:
        fail(f"{path.name}: {count} nets against the netlist's {nets}")
    return count


def read_sdc(path):
    text = path.read_text()
    clocks = {}
    for line in re.findall(r"^create_clock\b.*$", text, re.M):
        name = re.search(r"-name\s+(\S+)", line)
        port = re.search(r"get_ports\s+\{?(\w+)\}?", line)
        if name and port:
            clocks[name.group(1)] = port.group(1)
    if not clocks:
        fail(f"{path.name}: no clock")
    if re.search(r"^\s*source\b", text, re.M):
        fail(f"{path.name}: sources another file")
    if not re.search(r"^set_input_delay\b", text, re.M) or not re.search(r"^set_output_delay\b", text, re.M):
        fail(f"{path.name}: no port delays")
    return clocks


def read_gds(path, design):
    with path.open("rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{path.name}: no GDS header")
        if data[-4096:].rstrip(b"\x00")[-3:] != b"\x00\x04\x04":
            fail(f"{path.name}: no end of library")
        name = design.encode()
        name += b"\x00" * (len(name) % 2)
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            fail(f"{path.name}: no structure {design}")


def main():
    parser = argparse.ArgumentParser(description="hand-off views of one level")
    parser.add_argument("folder", type=Path)
    parser.add_argument("design")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--inside", action="store_true", help="blockages must lie inside the outline")
    args = parser.parse_args()
    base = args.folder / args.design

    names = [".gds", ".lef", ".v", "_pg.v"]
    names += [f"_{corner}{kind}" for corner in args.corners for kind in (".lib", ".spef")]
    names += [f"_{mode}.sdc" for mode in args.modes]
    for name in names:
        path = Path(f"{base}{name}")
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path.name}: missing or empty")
    if failures:
        return report(args)

    ports, wires = read_netlist(Path(f"{base}.v"), args.design)
    supplied, _ = read_netlist(Path(f"{base}_pg.v"), args.design)
    if not SUPPLIES <= set(supplied):
        fail(f"{args.design}_pg.v: supply ports {sorted(set(supplied) & SUPPLIES)}")
    nets = wires + len(ports)
    print(f"{args.design}: {len(ports)} ports, {nets} nets")

    clocks = {}
    for mode in args.modes:
        found = read_sdc(Path(f"{base}_{mode}.sdc"))
        clocks.update(found)
        print(f"{mode} constraints: clocks {', '.join(f'{name} on {port}' for name, port in sorted(found.items()))}")
    clock_ports = sorted(set(clocks.values()))

    size = read_lef(Path(f"{base}.lef"), args.design, ports, args.inside)
    if size:
        print(f"outline {size[0]:g} x {size[1]:g} um")
    read_gds(Path(f"{base}.gds"), args.design)

    medians = {}
    for corner in args.corners:
        medians[corner] = read_liberty(Path(f"{base}_{corner}.lib"), args.design, ports, clock_ports)
        count = read_spef(Path(f"{base}_{corner}.spef"), args.design, nets)
        if medians[corner] is not None:
            print(f"{corner}: median clock-to-output {medians[corner]:.1f} ps, SPEF {count} nets")

    # A fast view with the slow corner's clock-to-output hides hold misses at the level above.
    order = [corner for corner in ("slow", "typical", "fast") if medians.get(corner) is not None]
    for slower, faster in zip(order, order[1:]):
        if medians[faster] >= medians[slower]:
            fail(f"{faster} clock-to-output {medians[faster]:.1f} ps, not below {slower}'s {medians[slower]:.1f} ps")
    return report(args)


def report(args):
    for message in failures:
        print(f"handoff {args.design}: {message}")
    print(f"handoff {args.design}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
