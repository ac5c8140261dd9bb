include = "signoff/llc_tag.limits.toml"
design = "designs/llc_tag.json"

[files]
synth = "build/llc_tag/synth/llc_tag.v"
def = "build/llc_tag/llc_tag_final.def"
gds = "build/llc_tag/llc_tag_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# macros of the rest of the bank, which the bench simulates around this level
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/llc_tag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_tag_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"

# partition budgets: a path between partitions gives each partition 25% of the
# period and the top's wire 50%, so the outside of a tag port takes 75%;
# after the rebudget from flat timing (run f1) the least bus budget is 593 ps
# in and 611 ps out
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.593]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
