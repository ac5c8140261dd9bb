# the bumps' feed points (power.sources) come from make bank-sources
include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.sources.toml"]
design = "designs/llc_bank_eco.json"
patience = 4

[vars]
bank = "build/llc_bank_eco"
top = "build/llc_bank"

[files]
synth = "$top/synth/llc_bank.v"
def = "$bank/llc_bank_final.def"
gds = "$bank/llc_bank_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "llc_quad"
lef = "build/llc_quad_eco/abstract/llc_quad.lef"
gds = "build/llc_quad_eco/llc_quad_final.gds"
lib = { slow = "build/llc_quad_eco/abstract/llc_quad_slow.lib", typical = "build/llc_quad_eco/abstract/llc_quad_typical.lib", fast = "build/llc_quad_eco/abstract/llc_quad_fast.lib" }

[[macro]]
name = "llc_tag"
lef = "build/llc_tag/views/llc_tag.lef"
gds = "build/llc_tag/llc_tag_final.gds"
lib = { slow = "build/llc_tag/views/llc_tag_slow.lib", typical = "build/llc_tag/views/llc_tag_typical.lib", fast = "build/llc_tag/views/llc_tag_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/llc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous at the pin, synchronized by two stages on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset pin, asynchronous at the pin, synchronized by two stages on axi_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry no data in function mode: with scan_en held low no scan input reaches a register's next state, which the equivalence check with scan_en at 0 proves, so the function-mode constraints take their setup check off"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "the byte offset within a 64-byte line; requests address whole lines"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte offset of an AXI4-Lite address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has a field above bit 25 (INJ_TAG is the widest, bits 25 to 0)"

# The top changes only where the changed quadrant's views call for it: the
# partitions' clock delay cells are balanced again for the quadrant's longer
# insertion delay (flow/llc_bank_eco/eco.tcl), and the routed repair mends the
# paths left. Everything else of the signed-off layout stays.
[frozen]
start = "$top/llc_bank_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the clock tree and the placement change by the delay cells taken out of the quadrants' clock pins and by the repair's buffers; the logic keeps every register and gate but for buffers and sizes"
