#!/usr/bin/env python3
"""Write a stand-in LEF and Liberty view of a hardened block from its planned
outline and the port list of its RTL, for floorplanning the level above it
before the block's own abstract exists.

Signal pins sit on M4 along one edge, from --low to --high um, two tracks
apart. Buses of eight 64-bit words (data, enables, code words and the
per-word flags) are interleaved word by word from the low end, and the other
ports follow. The supply pins are the block's M5 straps over its full height.
M1 to M5 are obstructed except for a thin strip along the pin edge. The
Liberty view has pins and capacitances only, no arcs.

Usage: block_view.py --rtl FILE --module NAME --size W H --edge east|west
                     --low Y --high Y --lef OUT --lib OUT
"""
import argparse
import re

PIN_LAYER = "M4"
PIN_PITCH = 0.096
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
TRACK_OFFSET = 0.003
STRAP_LAYER = "M5"
STRAP = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 1.2}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5"]
INPUT_CAP_FF = 0.6


def ports(path, module):
    text = open(path).read()
    header = re.search(r"module\s+%s\s*(#\s*\((.*?)\))?\s*\((.*?)\);" % module, text, re.S)
    params = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)", header.group(2) or ""):
        params[name] = int(value)
    found = []
    body = re.sub(r"/\*.*?\*/", "", header.group(3), flags=re.S)
    body = re.sub(r"//.*", "", body)
    for direction, high, name in re.findall(r"(input|output)\s+logic\s*(?:\[([^:\]]+):0\])?\s*(\w+)", body):
        width = eval(high, {"__builtins__": {}}, params) + 1 if high else 1
        found.append((name, direction, width))
    return found


def word_of(name, width, bit):
    # the write and read buses carry eight words, or one flag per word
    if name.startswith(("wr_", "rd_")) and width % 8 == 0:
        return bit // (width // 8)
    return None


def pin_order(port_list):
    words = [[] for _ in range(8)]
    rest = []
    for name, direction, width in port_list:
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            word = word_of(name, width, bit)
            (words[word] if word is not None else rest).append(pin)
    return [pin for word in words for pin in word] + rest


def straps(width):
    shapes = {"VDD": [], "VSS": []}
    x = STRAP["offset"]
    while x + 2 * STRAP["width"] + STRAP["spacing"] < width:
        shapes["VDD"].append(x)
        shapes["VSS"].append(x + STRAP["width"] + STRAP["spacing"])
        x += STRAP["pitch"]
    return shapes


def write_lef(out, module, size, edge, low, order, directions):
    width, height = size
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {module}", "  CLASS BLOCK ;", f"  FOREIGN {module} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    x0, x1 = (width - PIN_DEPTH, width) if edge == "east" else (0.0, PIN_DEPTH)
    y = low
    for pin in order:
        track = TRACK_OFFSET + round((y - TRACK_OFFSET) / 0.048) * 0.048
        use = "CLOCK" if pin == "clk" else "SIGNAL"
        lines += [f"  PIN {pin}", f"    DIRECTION {directions[pin].upper()} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {PIN_LAYER} ;",
                  f"        RECT {x0:.3f} {track - PIN_WIDTH / 2:.3f} {x1:.3f} {track + PIN_WIDTH / 2:.3f} ;",
                  "    END", f"  END {pin}"]
        y += PIN_PITCH
    for net, xs in straps(width).items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        lines += [f"        RECT {x:.3f} 0.000 {x + STRAP['width']:.3f} {height:.3f} ;" for x in xs]
        lines += ["    END", f"  END {net}"]
    # a strip along the pin edge stays open on the pin layer
    strip = (0.0, width - 2 * PIN_DEPTH) if edge == "east" else (2 * PIN_DEPTH, width)
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        left, right = strip if layer == PIN_LAYER else (0.0, width)
        lines += [f"    LAYER {layer} ;", f"      RECT {left:.3f} 0.000 {right:.3f} {height:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    open(out, "w").write("\n".join(lines))


def write_lib(out, module, size, port_list):
    width, height = size
    lines = [f"library ({module}) {{", '  delay_model : table_lookup ;', '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             "  capacitive_load_unit (1, ff) ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
             "  nom_process : 1 ;"]
    for edge in ("rise", "fall"):
        lines += [f"  input_threshold_pct_{edge} : 50 ;", f"  output_threshold_pct_{edge} : 50 ;",
                  f"  slew_lower_threshold_pct_{edge} : 10 ;", f"  slew_upper_threshold_pct_{edge} : 90 ;"]
    buses = {width_: f"bus_{width_}" for _, _, width_ in port_list if width_ > 1}
    for width_, name in sorted(buses.items()):
        lines += [f"  type ({name}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width_} ;", f"    bit_from : {width_ - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += [f"  cell ({module}) {{", f"    area : {width * height:.3f} ;", "    dont_touch : true ;",
              "    dont_use : true ;", "    is_macro_cell : true ;"]
    for name, direction, width_ in port_list:
        body = [f"direction : {direction} ;"]
        if direction == "input":
            body.append(f"capacitance : {INPUT_CAP_FF} ;")
        if name == "clk":
            body.append("clock : true ;")
        if width_ > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : {buses[width_]} ;"] + [f"      {b}" for b in body] + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + [f"      {b}" for b in body] + ["    }"]
    lines += ["  }", "}", ""]
    open(out, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--size", type=float, nargs=2, required=True)
    parser.add_argument("--edge", choices=["east", "west"], default="east")
    parser.add_argument("--low", type=float, required=True)
    parser.add_argument("--high", type=float, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    port_list = ports(args.rtl, args.module)
    order = pin_order(port_list)
    if args.low + len(order) * PIN_PITCH > args.high:
        raise SystemExit(f"{len(order)} pins do not fit between {args.low} and {args.high} um")
    directions = {}
    for name, direction, width in port_list:
        for bit in range(width):
            directions[f"{name}[{bit}]" if width > 1 else name] = direction
    write_lef(args.lef, args.module, args.size, args.edge, args.low, order, directions)
    write_lib(args.lib, args.module, args.size, port_list)


if __name__ == "__main__":
    main()
