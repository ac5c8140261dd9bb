include = "signoff/llc_quad.limits.toml"
design = "designs/llc_quad_eco.json"

[vars]
layout = "build/llc_quad_eco/llc_quad_final.def"

[files]
synth = "build/llc_quad_eco/synth/llc_quad.v"
def = "$layout"
gds = "build/llc_quad_eco/llc_quad_final.gds"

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

# partition budgets, as for the frozen quadrant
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

[frozen]
start = "build/llc_quad/llc_quad_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells that the change removes are let off placement and the clock tree, each group for the reason above it"
# The except list and the goals cells_added, cells_removed and nets_rerouted
# are generated from the frozen DEF and the new netlist by
# scripts/frozen_except.py (make quad-eco-except).
except = [
  # registers that the resynthesized netlist no longer has (512)
  "g_slice*.u_slice.raw9*$_DFF_P_",
  # their clock gates (8)
  "g_slice*.u_slice.u_icg_raw9.u_icg",
  # the clock tree behind those gates, which drove nothing else (28)
  "clkbuf_0__05242_", "clkbuf_0__05243_", "clkbuf_0__05245_", "clkbuf_0__05246_", "clkbuf_0__05247_",
  "clkbuf_0__05248_", "clkbuf_0__05249_", "clkbuf_leaf_0__05242_", "clkbuf_leaf_0__05243_",
  "clkbuf_leaf_0__05244_", "clkbuf_leaf_0__05245_", "clkbuf_leaf_0__05246_", "clkbuf_leaf_0__05247_",
  "clkbuf_leaf_0__05248_", "clkbuf_leaf_0__05249_", "clkbuf_leaf_1__05242_", "clkbuf_leaf_1__05243_",
  "clkbuf_leaf_1__05244_", "clkbuf_leaf_1__05245_", "clkbuf_leaf_1__05246_", "clkbuf_leaf_1__05247_",
  "clkbuf_leaf_1__05248_", "clkbuf_leaf_1__05249_", "clkbuf_leaf_2__05243_", "clkbuf_leaf_2__05245_",
  "clkbuf_leaf_2__05248_", "clkbuf_leaf_2__05249_", "clkbuf_leaf_3__05249_",
  # clock buffers ahead of those gates, which drove nothing else (1)
  "clkbuf_leaf_1_clk",
  # the old data inputs of the merge registers, which take drivers of their own (513)
  "_21598_", "_21599_", "_21600_", "_21601_", "_21602_", "_21603_", "_21604_", "_21605_", "_21606_",
  "_21607_", "_21608_", "_21609_", "_21610_", "_21611_", "_21612_", "_21613_", "_21614_", "_21615_",
  "_21616_", "_21617_", "_21618_", "_21619_", "_21620_", "_21621_", "_21622_", "_21623_", "_21624_",
  "_21625_", "_21626_", "_21627_", "_21628_", "_21629_", "_21630_", "_21631_", "_21632_", "_21633_",
  "_21634_", "_21635_", "_21636_", "_21637_", "_21638_", "_21639_", "_21640_", "_21641_", "_21642_",
  "_21643_", "_21644_", "_21645_", "_21646_", "_21647_", "_21648_", "_21649_", "_21650_", "_21651_",
  "_21652_", "_21653_", "_21654_", "_21655_", "_21656_", "_21657_", "_21658_", "_21659_", "_21660_",
  "_21661_", "_21670_", "_21671_", "_21672_", "_21673_", "_21674_", "_21675_", "_21676_", "_21677_",
  "_21678_", "_21679_", "_21680_", "_21681_", "_21682_", "_21683_", "_21684_", "_21685_", "_21686_",
  "_21687_", "_21688_", "_21689_", "_21690_", "_21691_", "_21692_", "_21693_", "_21694_", "_21695_",
  "_21696_", "_21697_", "_21698_", "_21699_", "_21700_", "_21701_", "_21702_", "_21703_", "_21704_",
  "_21705_", "_21706_", "_21707_", "_21708_", "_21709_", "_21710_", "_21711_", "_21712_", "_21713_",
  "_21714_", "_21715_", "_21716_", "_21717_", "_21718_", "_21719_", "_21720_", "_21721_", "_21722_",
  "_21723_", "_21724_", "_21725_", "_21726_", "_21727_", "_21728_", "_21729_", "_21730_", "_21731_",
  "_21732_", "_21733_", "_21742_", "_21743_", "_21744_", "_21745_", "_21746_", "_21747_", "_21748_",
  "_21749_", "_21750_", "_21751_", "_21752_", "_21753_", "_21754_", "_21755_", "_21756_", "_21757_",
  "_21758_", "_21759_", "_21760_", "_21761_", "_21762_", "_21763_", "_21764_", "_21765_", "_21766_",
  "_21767_", "_21768_", "_21769_", "_21770_", "_21771_", "_21772_", "_21773_", "_21774_", "_21775_",
  "_21776_", "_21777_", "_21778_", "_21779_", "_21780_", "_21781_", "_21782_", "_21783_", "_21784_",
  "_21785_", "_21786_", "_21787_", "_21788_", "_21789_", "_21790_", "_21791_", "_21792_", "_21793_",
  "_21794_", "_21795_", "_21796_", "_21797_", "_21798_", "_21799_", "_21800_", "_21801_", "_21802_",
  "_21803_", "_21804_", "_21805_", "_21814_", "_21815_", "_21816_", "_21817_", "_21818_", "_21819_",
  "_21820_", "_21821_", "_21822_", "_21823_", "_21824_", "_21825_", "_21826_", "_21827_", "_21828_",
  "_21829_", "_21830_", "_21831_", "_21832_", "_21833_", "_21834_", "_21835_", "_21836_", "_21837_",
  "_21838_", "_21839_", "_21840_", "_21841_", "_21842_", "_21843_", "_21844_", "_21845_", "_21846_",
  "_21847_", "_21848_", "_21849_", "_21850_", "_21851_", "_21852_", "_21853_", "_21854_", "_21855_",
  "_21856_", "_21857_", "_21858_", "_21859_", "_21860_", "_21861_", "_21862_", "_21863_", "_21864_",
  "_21865_", "_21866_", "_21867_", "_21868_", "_21869_", "_21870_", "_21871_", "_21872_", "_21873_",
  "_21874_", "_21875_", "_21876_", "_21877_", "_21886_", "_21887_", "_21888_", "_21889_", "_21890_",
  "_21891_", "_21892_", "_21893_", "_21894_", "_21895_", "_21896_", "_21897_", "_21898_", "_21899_",
  "_21900_", "_21901_", "_21902_", "_21903_", "_21904_", "_21905_", "_21906_", "_21907_", "_21908_",
  "_21909_", "_21910_", "_21911_", "_21912_", "_21913_", "_21914_", "_21915_", "_21916_", "_21917_",
  "_21918_", "_21919_", "_21920_", "_21921_", "_21922_", "_21923_", "_21924_", "_21925_", "_21926_",
  "_21927_", "_21928_", "_21929_", "_21930_", "_21931_", "_21932_", "_21933_", "_21934_", "_21935_",
  "_21936_", "_21937_", "_21938_", "_21939_", "_21940_", "_21941_", "_21942_", "_21943_", "_21944_",
  "_21945_", "_21946_", "_21947_", "_21948_", "_21949_", "_21958_", "_21959_", "_21960_", "_21961_",
  "_21962_", "_21963_", "_21964_", "_21965_", "_21966_", "_21967_", "_21968_", "_21969_", "_21970_",
  "_21971_", "_21972_", "_21973_", "_21974_", "_21975_", "_21976_", "_21977_", "_21978_", "_21979_",
  "_21980_", "_21981_", "_21982_", "_21983_", "_21984_", "_21985_", "_21986_", "_21987_", "_21988_",
  "_21989_", "_21990_", "_21991_", "_21992_", "_21993_", "_21994_", "_21995_", "_21996_", "_21997_",
  "_21998_", "_21999_", "_22000_", "_22001_", "_22002_", "_22003_", "_22004_", "_22005_", "_22006_",
  "_22007_", "_22008_", "_22009_", "_22010_", "_22011_", "_22012_", "_22013_", "_22014_", "_22015_",
  "_22016_", "_22017_", "_22018_", "_22019_", "_22020_", "_22021_", "_22030_", "_22031_", "_22032_",
  "_22033_", "_22034_", "_22035_", "_22036_", "_22037_", "_22038_", "_22039_", "_22040_", "_22041_",
  "_22042_", "_22043_", "_22044_", "_22045_", "_22046_", "_22047_", "_22048_", "_22049_", "_22050_",
  "_22051_", "_22052_", "_22053_", "_22054_", "_22055_", "_22056_", "_22057_", "_22058_", "_22059_",
  "_22060_", "_22061_", "_22062_", "_22063_", "_22064_", "_22065_", "_22066_", "_22067_", "_22068_",
  "_22069_", "_22070_", "_22071_", "_22072_", "_22073_", "_22074_", "_22075_", "_22076_", "_22077_",
  "_22078_", "_22079_", "_22080_", "_22081_", "_22082_", "_22083_", "_22084_", "_22085_", "_22086_",
  "_22087_", "_22088_", "_22089_", "_22090_", "_22091_", "_22092_", "_22093_", "_22102_", "_22103_",
  "_22104_", "_22105_", "_22106_", "_22107_", "_22108_", "_22109_", "_22110_", "_22111_", "_22112_",
  "_22113_", "_22114_", "_22115_", "_22116_", "_22117_", "_22118_", "_22119_", "_22120_", "_22121_",
  "_22122_", "_22123_", "_22124_", "_22125_", "_22126_", "_22127_", "_22128_", "_22129_", "_22130_",
  "_22131_", "_22132_", "_22133_", "_22134_", "_22135_", "_22136_", "_22137_", "_22138_", "_22139_",
  "_22140_", "_22141_", "_22142_", "_22143_", "_22144_", "_22145_", "_22146_", "_22147_", "_22148_",
  "_22149_", "_22150_", "_22151_", "_22152_", "_22153_", "_22154_", "_22155_", "_22156_", "_22157_",
  "_22158_", "_22159_", "_22160_", "_22161_", "_22162_", "_22163_", "_22164_", "_22165_", "hold19105",
  # logic, repair and hold buffers that fed only the removed registers and their gates' enables (25)
  "hold13385", "load_slew9757", "rebuffer10281", "rebuffer10453", "rebuffer10455", "rebuffer10700",
  "rebuffer10748", "rebuffer10758", "rebuffer10841", "rebuffer10984", "rebuffer1468", "rebuffer1672",
  "rebuffer17134", "rebuffer1759", "rebuffer1765", "rebuffer18139", "rebuffer2318", "rebuffer2753",
  "rebuffer2830", "rebuffer3233", "rebuffer3345", "rebuffer3401", "rebuffer3403", "rebuffer3420",
  "rebuffer7764",
  # a hold buffer of an input link that the stage takes out for setup (1)
  "hold19879",
  # hold buffers of input links that the stage replaces for hold (2)
  "hold13481", "hold19878",
]

# Each merge register gets a driver of its own, a driver moved out of the
# keep-out box an isolator and a long one a repeater; a spare within reach may
# stand in for a new cell. The removed cells are the groups of the except list.
[[goal]]
figure = "cells_added"
min = 827
max = 828

[[goal]]
figure = "cells_removed"
min = 1090
max = 1090

# every cell that was placed before the change is locked
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net whose wires differ: the nets whose pins change, the new nets and
# the removed ones. Every other net is held while those are routed.
[[goal]]
figure = "nets_rerouted"
max = 3315
