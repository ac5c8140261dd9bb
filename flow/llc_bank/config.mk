export PLATFORM = asap7
export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank

# sources
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE = constraints/llc_bank_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/llc_bank.v

# libraries: kit macros and the partitions' views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(BANK_TAG_LEF) $(BANK_QUAD_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BANK_TAG_SLOW) $(BANK_QUAD_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_TAG_SLOW) $(BANK_QUAD_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_TAG_FAST) $(BANK_QUAD_FAST)
# The platform sets its own list after this file; override keeps DFFHQx4 out,
# since it has no scan twin. The clock inverters are left to clock trees.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* CKINVDC*
# The buffer macros carry no layout, nor does a partition before its GDS exists.
export GDS_ALLOW_EMPTY = fake.*$(if $(wildcard $(BANK_QUAD_GDS)),,|llc_quad)$(if $(wildcard $(BANK_TAG_GDS)),,|llc_tag)

# layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

include flow/llc_bank/floorplan.mk flow/llc_bank/place.mk flow/llc_bank/cts.mk flow/llc_bank/route.mk
