include = "signoff/llc_bank.limits.toml"
design = "design.json"
patience = 4

# the quadrant's views: the top is placed with a stand-in written from the
# quadrant's ports until its own abstract has the top's outline; a whole run
# takes the abstract with -D quad_views=build/llc_quad/abstract and its names
[vars]
quad_views = "build/llc_bank/views"
quad_slow = "llc_quad.lib"
quad_typical = "llc_quad.lib"
quad_fast = "llc_quad.lib"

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
lef = "$quad_views/llc_quad.lef"
gds = "build/llc_quad/llc_quad_final.gds"
lib = { slow = "$quad_views/$quad_slow", typical = "$quad_views/$quad_typical", fast = "$quad_views/$quad_fast" }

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
