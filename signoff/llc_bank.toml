# the bumps' feed points (power.sources) come from make bank-sources
include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/llc_bank/synth/llc_bank.v"
def = "build/llc_bank/llc_bank_final.def"
gds = "build/llc_bank/llc_bank_final.gds"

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
lef = "build/llc_quad/abstract/llc_quad.lef"
gds = "build/llc_quad/llc_quad_final.gds"
lib = { slow = "build/llc_quad/abstract/llc_quad_slow.lib", typical = "build/llc_quad/abstract/llc_quad_typical.lib", fast = "build/llc_quad/abstract/llc_quad_fast.lib" }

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
