include = "signoff/llc_quad.limits.toml"
design = "designs/llc_quad.json"

[files]
synth = "build/llc_quad/synth/llc_quad.v"
def = "build/llc_quad/llc_quad_final.def"
gds = "build/llc_quad/llc_quad_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

# macros of the rest of the bank, which the bench simulates around this level
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/llc_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_quad_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"

# partition budgets: a path between partitions gives each partition 25% of the
# period and the top's wire 50%, so the outside of a quadrant port takes 75%;
# after the rebudget from flat timing (run f1) the least bus budget is 638 ps
# in and 643 ps out, and the hold side of the command and write-bus inputs
# counts at most 20 ps outside
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.638]
output_ns = [0.0, 0.643]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
