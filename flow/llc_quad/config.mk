export PLATFORM = asap7
export DESIGN_NAME = llc_quad
export DESIGN_NICKNAME = llc_quad

# sources
export VERILOG_FILES = $(QUAD_RTL)
export SDC_FILE = constraints/llc_quad_layout.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/llc_quad.v

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The platform sets its own list after this file. override keeps DFFHQx4 out,
# since it has no scan twin, and frees the SDFH cells, so that repairs can size
# the scan flip-flops. SLVT buffers and inverters are barred, which keeps the
# SLVT share of the cells under 35%.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL HB*_ASAP7_75t_SL

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

include flow/llc_quad/floorplan.mk flow/llc_quad/place.mk flow/llc_quad/cts.mk flow/llc_quad/route.mk
