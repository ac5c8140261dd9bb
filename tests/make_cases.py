# writes the small DEF, LEF-free netlist and config cases in tests/cases for scripts/test_checks.sh
import os

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
QUAD_CHAINS = 3


def header(name, width, height, rows):
    out = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;", "UNITS DISTANCE MICRONS 1000 ;",
           f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for index, (x, y, count) in enumerate(rows):
        out.append(f"ROW ROW_{index} coreSite {x} {y} {'N' if index % 2 == 0 else 'FS'} DO {count} BY 1 STEP 54 0 ;")
    return out


def comps(items):
    out = [f"COMPONENTS {len(items)} ;"]
    for name, master, x, y, orient, status in items:
        out.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    out.append("END COMPONENTS")
    return out


def pins(items):
    out = [f"PINS {len(items)} ;"]
    for name, direction, layer, rect, x, y, special in items:
        extra = " + SPECIAL" if special else ""
        use = "POWER" if special else "SIGNAL"
        out.append(f"    - {name} + NET {name}{extra} + DIRECTION {direction} + USE {use}")
        out.append(f"      + PORT")
        out.append(f"        + LAYER {layer} {rect}")
        out.append(f"        + FIXED ( {x} {y} ) N ;")
    out.append("END PINS")
    return out


def nets(items, routes=None):
    routes = routes or {}
    out = [f"NETS {len(items)} ;"]
    for name, members in items:
        text = " ".join(f"( {a} {b} )" for a, b in members)
        if name in routes:
            out.append(f"    - {name} {text} + USE SIGNAL")
            out.append(f"      + ROUTED {routes[name]} ;")
        else:
            out.append(f"    - {name} {text} + USE SIGNAL ;")
    out.append("END NETS")
    return out


def write(name, lines):
    with open(os.path.join(OUT, name), "w") as file:
        file.write("\n".join(lines) + "\n")


# quadrant

def quad(fail):
    width, height = 100000, 80000
    items = []
    columns = [(2000, "S"), (18000, "FS"), (24000, "S"), (40000, "FS")]
    for way in range(4):
        for slice_, (x, orient) in enumerate(columns):
            y = 46000 + 8000 * way
            if fail and way == 1 and slice_ == 0:
                orient = "FS"
            if fail and way == 3 and slice_ == 3:
                y = 68000
            items.append((f"u_way{way}.u_data{slice_}.u_ram", "fakeram_256x128", x, y, orient, "FIXED"))
    for way in range(4):
        x, y = 46000, 46000 + 4000 * way
        if fail and way == 3:
            x = 62000
        items.append((f"u_way{way}.u_check.u_ram", "fakeram_256x64", x, y, "S", "FIXED"))
    if fail:
        items.append(("u_extra.u_ram", "fakeram7_64x256", 70000, 24000, "N", "FIXED"))
    flops = {}
    for chain in range(QUAD_CHAINS):
        for stage in range(2):
            name = f"g_slice\\[{chain}\\].u_slice.bus\\[{stage}\\]$_DFF_P_"
            if fail and chain == QUAD_CHAINS - 1 and stage == 1:
                name = "u_core_sync.meta$_DFF_P_"
            flops[(chain, stage)] = name
            items.append((name, "SDFHx1_ASAP7_75t_L", 60000 + 3024 * stage, 2160 + 1080 * chain, "N", "PLACED"))
        items.append((f"scan_out_buffer_{chain}", "BUFx2_ASAP7_75t_L", 68040, 2160 + 1080 * chain, "N", "PLACED"))
        items.append((f"_10{chain}_", "INVx1_ASAP7_75t_L", 70038, 2160 + 1080 * chain, "N", "PLACED"))
        items.append((f"TAP_{chain}", "TAPCELL_ASAP7_75t_L", 58050, 2160 + 1080 * chain, "N", "FIXED"))
    items.append(("hold1", "BUFx2_ASAP7_75t_L", 72036, 4320, "N", "PLACED"))
    items.append(("_200_", "BUFx2_ASAP7_75t_L", 74034, 2160, "N", "PLACED"))
    items.append(("spare_0_4", "DFFHQNx1_ASAP7_75t_L", 80028, 2160, "N", "PLACED"))
    items.append(("spare_0_tie", "TAPCELL_ASAP7_75t_L", 82026, 2160, "N", "PLACED"))
    if fail:
        items.append(("u_ctrl.state$_DFF_P_", "DFFHQNx1_ASAP7_75t_L", 76032, 3240, "N", "PLACED"))
        items.append(("_stray_", "BUFx2_ASAP7_75t_L", 50300, 47020, "N", "PLACED"))

    east = 100000 - 42
    names = ["clk", "rst_n", "scan_en"] + [f"scan_in[{k}]" for k in range(QUAD_CHAINS)] + [f"scan_out[{k}]" for k in range(QUAD_CHAINS)] + \
            ["rd_valid", "rd_code[0]"]
    pin_items = []
    for index, name in enumerate(names):
        layer, rect, x, y = "M4", "( -42 -12 ) ( 42 12 )", east, 1008 + 960 * index
        if fail and name == f"scan_out[{QUAD_CHAINS - 1}]":
            layer, rect, x, y = "M5", "( -12 -42 ) ( 12 42 )", 90000, height - 42
        if fail and name == "rd_valid":
            y = 60000
        if fail and name == "rd_code[0]":
            layer, rect = "M6", "( -42 -16 ) ( 42 16 )"
        direction = "OUTPUT" if name.startswith(("scan_out", "rd_")) else "INPUT"
        pin_items.append((name, direction, layer, rect, x, y, False))
    pin_items.append(("VDD", "INOUT", "M5", f"( -60 -{height // 2} ) ( 60 {height // 2} )", 30000, height // 2, True))

    net_items = [("clk", [("PIN", "clk")] + [(flops[key], "CLK") for key in sorted(flops)]),
                 ("scan_en", [("PIN", "scan_en")] + [(flops[key], "SE") for key in sorted(flops)]),
                 ("rd_valid", [("_200_", "Y"), ("PIN", "rd_valid")]),
                 ("spare_0_low", [("spare_0_4", "CLK"), ("spare_0_4", "D")])]
    outputs = {k: k for k in range(QUAD_CHAINS)}
    if fail:
        outputs[2], outputs[3] = 3, 2
    for chain in range(QUAD_CHAINS):
        first, second = flops[(chain, 0)], flops[(chain, 1)]
        if chain == 2:
            net_items.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), ("hold1", "A")]))
            net_items.append(("net_hold1", [("hold1", "Y"), (first, "SI")]))
        else:
            net_items.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (first, "SI")]))
        net_items.append((f"_00{chain}0_", [(first, "QN"), (second, "SI"), (f"_10{chain}_", "A"), (second, "D")]))
        net_items.append((f"_00{chain}1_", [(second, "QN"), (f"scan_out_buffer_{chain}", "A"), (first, "D")]))
        net_items.append((f"scan_out[{outputs[chain]}]", [(f"scan_out_buffer_{chain}", "Y"), ("PIN", f"scan_out[{outputs[chain]}]")]))
        net_items.append((f"_10{chain}_out", [(f"_10{chain}_", "Y"), ("_200_", "A")] if chain == 0 else [(f"_10{chain}_", "Y")]))
    if fail:
        net_items.append(("state_next", [("_104_", "Y"), ("u_ctrl.state$_DFF_P_", "D")]))
        net_items.append(("state", [("u_ctrl.state$_DFF_P_", "QN"), ("_stray_", "A")]))
    routes = {"clk": "M2 ( 60000 2295 ) ( 70000 * ) VIA23 NEW M3 ( 70000 2295 ) ( * 6615 )"}
    if fail:
        routes["rd_valid"] = "M6 ( 74200 2295 ) ( 99958 * )"
    lines = header("llc_quad", width, height, [(0, 2160, 1851), (0, 2430, 1851)])
    lines += ["TRACKS X 12 DO 2083 STEP 48 LAYER M5 ;", f"TRACKS Y 12 DO {height // 48} STEP 48 LAYER M4 ;"]
    lines += comps(items) + pins(pin_items) + nets(net_items, routes) + ["END DESIGN"]
    return lines, flops, net_items


lines, flops, net_items = quad(False)
write("quad_pass.def", lines)
nonets = [line for line in lines]
start = next(i for i, line in enumerate(nonets) if line.startswith("NETS "))
end = next(i for i, line in enumerate(nonets) if line == "END NETS")
write("quad_nonets.def", nonets[:start] + nonets[end + 1:])
write("quad_fail.def", quad(True)[0])

# the same quadrant as a netlist
masters = {}
for line in lines:
    parts = line.split()
    if len(parts) > 3 and parts[0] == "-" and parts[3] == "+" and parts[2] != "NET":
        masters[parts[1]] = parts[2]
connections = {}
for net, members in net_items:
    for instance, pin in members:
        if instance != "PIN":
            connections.setdefault(instance, []).append((pin, net))


def ident(name):
    name = name.replace("\\", "")
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else "\\" + name + " "


ports = ["clk", "rst_n", "scan_en", "scan_in", "scan_out", "rd_valid", "rd_code"]
verilog = [f"module llc_quad ({', '.join(ports)});", "  input clk;", "  input rst_n;", "  input scan_en;",
           "  input [4:0] scan_in;", "  output [4:0] scan_out;", "  output rd_valid;", "  output [0:0] rd_code;"]
wires = sorted({net for net, _ in net_items if net.split("[")[0] not in ports})
verilog += [f"  wire {ident(net)};" for net in wires]
for instance, master in masters.items():
    if master.startswith(("fakeram", "TAPCELL")):
        continue
    pin_text = ", ".join(f".{pin}({ident(net) if net in wires else net})" for pin, net in connections.get(instance, []))
    verilog.append(f"  {master} {ident(instance)} ({pin_text});")
verilog.append("  assign rd_code[0] = 1'b0;")
verilog.append("endmodule")
write("quad_netlist.v", verilog)


# bank

def bank(fail):
    width, height = 125000, 104000 if fail else 100000
    north = 59000 if fail else 55000
    items = [("u_quad0", "llc_quad", 0, 0, "N", "FIXED"), ("u_quad1", "llc_quad", 85000, 0, "FN", "FIXED"),
             ("u_quad2", "llc_quad", 0, north, "N", "FIXED"),
             ("u_quad3", "llc_quad", 85000, north, "N" if fail else "FN", "FIXED"),
             ("u_tag", "llc_tag", 58000 if fail else 50000, 25000, "N", "FIXED")]
    for index, x in enumerate((44000, 49000, 54000, 59000)):
        items.append((f"u_near.u_data{index}.u_ram", "fakeram_256x128", x, 2000, "N", "FIXED"))
    items.append(("u_near.u_check.u_ram", "fakeram_256x64", 64000, 2000, "N", "FIXED"))
    items.append(("u_fillbuf.u_ram.u_ram", "fakeram7_64x256", 45000, 88000, "N", "FIXED"))
    if not fail:
        items.append(("u_wbbuf.u_ram.u_ram", "fakeram7_64x256", 60000, 88000, "N", "FIXED"))
    regs = {}
    for chain in range(38, 47):
        regs[chain] = f"u_regs.event\\[{chain - 38}\\]$_DFF_P_"
        items.append((regs[chain], "SDFHx1_ASAP7_75t_L", 44010 + 1512 * (chain - 38), 14040, "N", "PLACED"))
    meta, second = "u_reset.u_axi_sync.meta$_DFF_P_", "u_reset.u_axi_sync.q$_DFF_P_"
    items.append((meta, "SDFHx1_ASAP7_75t_L", 44010, 16200, "N", "PLACED"))
    items.append((second, "SDFHx1_ASAP7_75t_L", 46008, 16200, "N", "PLACED"))
    items.append(("scan_out_buffer_47", "BUFx2_ASAP7_75t_L", 48006, 16200, "N", "PLACED"))
    items.append(("TAP_0", "TAPCELL_ASAP7_75t_L", 42012, 14040, "N", "FIXED"))

    pin_items = []
    south = {"req_valid": 45000, "req_addr[0]": 20000 if fail else 46000, "rsp_valid": 47000, "rsp_data[0]": 48000,
             "clk": 30000 if fail else 62500, "rst_n": 63500}
    if fail:
        south["axi_awvalid"] = 70000
    for name, x in south.items():
        direction = "OUTPUT" if name.startswith("rsp") else "INPUT"
        pin_items.append((name, direction, "M5", "( -12 -42 ) ( 12 42 )", x, 42, False))
    for name, x in {"mrd_valid": 45000, "fill_valid": 46000, "fill_data[0]": 47000, "wb_valid": 48000,
                    "wb_data[0]": 49000}.items():
        direction = "OUTPUT" if name.startswith(("mrd", "wb")) else "INPUT"
        pin_items.append((name, direction, "M5", "( -12 -42 ) ( 12 42 )", x, height - 42, False))
    west = ["axi_clk", "axi_rst_n", "axi_rdata[0]", "scan_en", "scan_mode"] + (["axi_awvalid"] if not fail else []) + \
           [f"scan_in[{k}]" for k in range(48)] + [f"scan_out[{k}]" for k in range(48)]
    for index, name in enumerate(west):
        direction = "OUTPUT" if name.startswith(("scan_out", "axi_r")) else "INPUT"
        pin_items.append((name, direction, "M6", "( -42 -16 ) ( 42 16 )", 42, 1000 + 900 * index, False))
    pin_items.append(("VDD", "INOUT", "M8", "( -20 -50000 ) ( 20 50000 )", 1000, 50000, True))

    net_items = []
    for chain in range(48):
        if chain < 38:
            block, port = (f"u_quad{chain // QUAD_CHAINS}", chain % QUAD_CHAINS) if chain < 4 * QUAD_CHAINS else ("u_tag", chain - 4 * QUAD_CHAINS)
            net_items.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (block, f"scan_in[{port}]")]))
            if not (fail and chain == 4 * QUAD_CHAINS + 1):
                net_items.append((f"scan_out[{chain}]", [(block, f"scan_out[{port}]"), ("PIN", f"scan_out[{chain}]")]))
        elif chain < 47:
            net_items.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (regs[chain], "SI")]))
            net_items.append((f"scan_out[{chain}]", [(regs[chain], "QN"), ("PIN", f"scan_out[{chain}]")]))
    first, last = (second, meta) if fail else (meta, second)
    net_items.append(("scan_in[47]", [("PIN", "scan_in[47]"), (first, "SI")]))
    net_items.append(("sync_meta", [(meta, "QN"), (second, "D")] + ([(last, "SI")] if not fail else [("scan_out_buffer_47", "A")])))
    net_items.append(("sync_q", [(second, "QN")] + ([("scan_out_buffer_47", "A")] if not fail else [(last, "SI")])))
    net_items.append(("scan_out[47]", [("scan_out_buffer_47", "Y"), ("PIN", "scan_out[47]")]))
    net_items.append(("axi_rst_n", [("PIN", "axi_rst_n"), (meta, "D")]))
    net_items.append(("mrd_valid", [("PIN", "mrd_valid"), (regs[38], "D")]))
    routes = {"mrd_valid": "M7 ( 144 60000 ) ( * 80000 ) NEW M6 ( 144 60000 ) ( 44500 * )"}

    lines = header("llc_bank", width, height, [(40014, 14040, 834), (40014, 16200, 834)])
    if fail:
        lines += ["TRACKS X 16 DO 1953 STEP 64 LAYER M7 ;"]
    else:
        lines += ["TRACKS X 80 DO 651 STEP 192 LAYER M7 ;", "TRACKS X 144 DO 651 STEP 192 LAYER M7 ;"]
    lines += [f"TRACKS Y 16 DO {height // 64} STEP 64 LAYER M7 ;"]
    lines += comps(items) + pins(pin_items)
    if fail:
        lines += ["BLOCKAGES 1 ;", f"    - LAYER M7 RECT ( 0 0 ) ( 1000 {height} ) ;", "END BLOCKAGES"]
    stripe = 208 if fail else 80
    lines += ["SPECIALNETS 1 ;",
              f"    - VDD ( * VDD ) + USE POWER",
              f"      + ROUTED M7 32 + SHAPE STRIPE ( {stripe} 0 ) ( {stripe} {height} )",
              f"      NEW M6 32 + SHAPE STRIPE ( 0 5000 ) ( {width} 5000 )",
              f"      NEW M6 0 ( {stripe} 5000 ) VIA67",
              f"      NEW M8 40 + SHAPE STRIPE ( 1000 0 ) ( 1000 {height} ) ;",
              "END SPECIALNETS"]
    lines += nets(net_items, routes) + ["END DESIGN"]
    return lines


write("bank_pass.def", bank(False))
write("bank_fail.def", bank(True))
