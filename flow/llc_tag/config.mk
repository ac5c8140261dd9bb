export PLATFORM = asap7
export DESIGN_NAME = llc_tag
export DESIGN_NICKNAME = llc_tag

# sources
export VERILOG_FILES = $(TAG_RTL)
export SDC_FILE = constraints/llc_tag_layout.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/llc_tag.v

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# The platform sets its own list after this file; override keeps DFFHQx4 out,
# since it has no scan twin. The SDFH cells stay free, so that repairs can
# size the scan flip-flops and change their threshold: an RVT SDFHx1 takes
# 90 ps from clock to output and over 30 ps of setup at the slow corner,
# which the port paths can't spare once the tree is built.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
# the register file ships no layout
export GDS_ALLOW_EMPTY = fake.*

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

include flow/llc_tag/floorplan.mk flow/llc_tag/place.mk flow/llc_tag/cts.mk flow/llc_tag/route.mk
