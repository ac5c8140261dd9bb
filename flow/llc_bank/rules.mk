# top
BANK := build/llc_bank
BANK_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
export BANK_RTL
BANK_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
BANK_RESULTS := $(BANK)/results/asap7/llc_bank/base
BANK_REPORTS := $(BANK)/reports/asap7/llc_bank/base

# Partition views: the tag's from its own placed flow, the quadrant's abstract.
export BANK_TAG_LEF := $(TAG)/views/llc_tag.lef
export BANK_TAG_SLOW := $(TAG)/views/llc_tag_slow.lib
export BANK_TAG_FAST := $(TAG)/views/llc_tag_fast.lib
export BANK_QUAD_LEF := $(QUAD)/abstract/llc_quad.lef
export BANK_QUAD_SLOW := $(QUAD)/abstract/llc_quad_slow.lib
export BANK_QUAD_FAST := $(QUAD)/abstract/llc_quad_fast.lib

BANK_LIBS := $(foreach macro,$(BANK_MACROS),$(KIT)/lib/NLDM/$(macro).lib) $(BANK_TAG_SLOW) $(BANK_QUAD_SLOW)
BANK_LEFS := $(foreach macro,$(BANK_MACROS),$(KIT)/lef/$(macro).lef) $(BANK_TAG_LEF) $(BANK_QUAD_LEF)
BANK_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_bank/config.mk \
  WORK_HOME=$(BANK) NUM_CORES=$(NUM_CORES)

.PHONY: bank-synth bank-floorplan bank-place bank-report bank-image bank-sources bank-early
bank-synth: $(BANK)/synth/llc_bank.v
bank-floorplan: $(BANK)/llc_bank_floorplan.def
bank-place: $(BANK)/llc_bank_place.def

$(BANK)/synth.sum: FORCE
	$(call stamp,$@,$(BANK_RTL) constraints/llc_bank_func.sdc tools/synth.tcl tools/flow.mk,$(BANK_LIBS) $(BANK_LEFS))

$(BANK)/synth/llc_bank.v: $(BANK)/synth.sum $(BANK_QUAD_LEF) $(BANK_TAG_LEF)
	$(call synthesize,llc_bank,$(BANK_RTL),constraints/llc_bank_func.sdc,$(BANK_LIBS),$(BANK_LEFS),$(BANK)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BANK)/synth/results.rpt

$(BANK)/floorplan.sum: $(BANK)/synth/llc_bank.v FORCE
	$(call stamp,$@,$< $(BANK_LEFS) constraints/llc_bank_func.sdc flow/llc_bank/config.mk flow/llc_bank/floorplan.mk \
	  flow/llc_bank/floorplan.tcl flow/llc_bank/macros.tcl flow/llc_bank/pins.tcl flow/llc_bank/tapcell.tcl \
	  flow/llc_bank/pdn.tcl flow/llc_bank/mesh_tracks.tcl flow/common/scan_swap.tcl flow/common/dont_use.tcl,$(NUM_CORES))

$(BANK)/llc_bank_floorplan.def: $(BANK)/floorplan.sum
	$(BANK_FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(BANK_RESULTS)/2_floorplan.odb,$@)

$(BANK)/place.sum: $(BANK)/floorplan.sum FORCE
	$(call stamp,$@,$< flow/llc_bank/place.mk flow/llc_bank/registers.tcl flow/llc_bank/global_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/dont_use.tcl,)

$(BANK)/llc_bank_place.def: $(BANK)/place.sum $(BANK)/llc_bank_floorplan.def
	$(BANK_FLOW) do-place do-3_6_place_repair_timing
	$(call write_def,$(BANK_RESULTS)/3_6_place_repair_timing.odb,$@)

bank-report: $(BANK)/llc_bank_place.def
	$(BANK_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl
	$(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/route_check.tcl RUN_LOG_NAME_STEM=route_check > $(BANK)/route_check.log 2>&1
	@cat $(BANK_REPORTS)/place_summary.rpt
	@grep -A12 'Final congestion report' $(BANK)/route_check.log

# Bump feed points for the sign-off command's power.sources. The file is
# committed, since signoff/llc_bank.toml includes it whole.
bank-sources: signoff/llc_bank.sources.toml
signoff/llc_bank.sources.toml: $(BANK)/llc_bank_floorplan.def scripts/bumps.py
	python3 scripts/bumps.py $< > $@

bank-image: doc/images/llc_bank_place.png
# A width of 640 pixels and a palette of 32 colours keep the picture small enough for the documents.
doc/images/llc_bank_place.png: $(BANK)/llc_bank_place.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(BANK_LEFS)" IMAGE_PNG=$(BANK)/llc_bank_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(BANK)/image.log 2>&1
	convert $(BANK)/llc_bank_place.png -resize 640x -colors 32 +dither -strip $@

bank-early: $(BANK)/llc_bank_place.def
	signoff run signoff/llc_bank.toml --early $< --out build/signoff/llc_bank.early
