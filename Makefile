include tools/flow.mk

NUM_CORES := 8
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE
FORCE:

# $(call stamp,FILE,INPUTS,WORDS): rewrites FILE only when the inputs' content changes
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call write_def,ODB,DEF)
define write_def
	STAGE_DB=$(1) STAGE_DEF=$(2) $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl > $(basename $(2)).log 2>&1
endef

# data quadrant
QUAD := build/llc_quad
QUAD_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/quad/*.sv)
export QUAD_RTL
QUAD_MACROS := fakeram_256x128 fakeram_256x64
QUAD_LIBS := $(foreach macro,$(QUAD_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
QUAD_LEFS := $(foreach macro,$(QUAD_MACROS),$(KIT)/lef/$(macro).lef)
QUAD_RESULTS := $(QUAD)/results/asap7/llc_quad/base
QUAD_REPORTS := $(QUAD)/reports/asap7/llc_quad/base
QUAD_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_quad/config.mk \
  WORK_HOME=$(QUAD) NUM_CORES=$(NUM_CORES)

.PHONY: quad-synth quad-floorplan quad-place quad-cts quad-grt quad-route quad-gds quad-abstract quad-report quad-image quad-early
quad-synth: $(QUAD)/synth/llc_quad.v
quad-floorplan: $(QUAD)/llc_quad_floorplan.def
quad-place: $(QUAD)/llc_quad_place.def
quad-cts: $(QUAD)/llc_quad_cts.def
quad-grt: $(QUAD)/llc_quad_grt.def
quad-route: $(QUAD)/llc_quad_final.def
quad-gds: $(QUAD)/llc_quad_final.gds

$(QUAD)/synth.sum: FORCE
	$(call stamp,$@,$(QUAD_RTL) constraints/llc_quad_func.sdc tools/synth.tcl tools/flow.mk,$(QUAD_LIBS) $(QUAD_LEFS))

$(QUAD)/synth/llc_quad.v: $(QUAD)/synth.sum
	$(call synthesize,llc_quad,$(QUAD_RTL),constraints/llc_quad_func.sdc,$(QUAD_LIBS),$(QUAD_LEFS),$(QUAD)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(QUAD)/synth/results.rpt

$(QUAD)/floorplan.sum: $(QUAD)/synth/llc_quad.v FORCE
	$(call stamp,$@,$< constraints/llc_quad_func.sdc flow/llc_quad/config.mk flow/llc_quad/floorplan.mk \
	  flow/llc_quad/pins.tcl flow/llc_quad/macros.tcl flow/llc_quad/tapcell.tcl flow/llc_quad/pdn.tcl \
	  flow/common/scan_swap.tcl flow/common/dont_use.tcl,$(NUM_CORES))

$(QUAD)/llc_quad_floorplan.def: $(QUAD)/floorplan.sum
	$(QUAD_FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(QUAD_RESULTS)/2_floorplan.odb,$@)

$(QUAD)/place.sum: $(QUAD)/floorplan.sum FORCE
	$(call stamp,$@,$< flow/llc_quad/place.mk flow/llc_quad/registers.tcl flow/llc_quad/global_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/dont_use.tcl,)

$(QUAD)/llc_quad_place.def: $(QUAD)/place.sum $(QUAD)/llc_quad_floorplan.def
	$(QUAD_FLOW) do-place do-3_6_place_repair_timing
	$(call write_def,$(QUAD_RESULTS)/3_6_place_repair_timing.odb,$@)

$(QUAD)/cts.sum: $(QUAD)/place.sum FORCE
	$(call stamp,$@,$< flow/llc_quad/cts.mk flow/llc_quad/pre_cts.tcl flow/llc_quad/post_cts.tcl flow/common/report_summary.tcl,)

$(QUAD)/llc_quad_cts.def: $(QUAD)/cts.sum $(QUAD)/llc_quad_place.def
	$(QUAD_FLOW) do-cts
	$(call write_def,$(QUAD_RESULTS)/4_cts.odb,$@)

$(QUAD)/grt.sum: $(QUAD)/cts.sum FORCE
	$(call stamp,$@,$< flow/llc_quad/route.mk flow/llc_quad/pre_grt.tcl flow/llc_quad/post_grt.tcl flow/common/report_summary.tcl,)

$(QUAD)/llc_quad_grt.def: $(QUAD)/grt.sum $(QUAD)/llc_quad_cts.def
	$(QUAD_FLOW) do-5_1_grt
	$(call write_def,$(QUAD_RESULTS)/5_1_grt.odb,$@)
	@cat $(QUAD_REPORTS)/grt_summary.rpt

# routed, filled and extracted; the flow's final DEF is the routed database's
$(QUAD)/llc_quad_final.def: $(QUAD)/llc_quad_grt.def
	$(QUAD_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	cp $(QUAD_RESULTS)/6_final.def $@

$(QUAD)/llc_quad_final.gds: $(QUAD)/llc_quad_final.def
	$(QUAD_FLOW) do-gds
	cp $(QUAD_RESULTS)/6_final.gds $@

# Views for the top from the latest database, clock tree or later: the LEF,
# and a timing view for each corner written in a session with that corner alone.
# The typical view serves the sign-off command's typical corner. The clock
# tree is built first, so that the views carry its latency.
QUAD_ABSTRACT = $(QUAD)/abstract
QUAD_TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)'
quad-abstract: $(QUAD_ABSTRACT)/llc_quad.lef
$(QUAD_ABSTRACT)/llc_quad.lef: $(QUAD)/llc_quad_cts.def flow/llc_quad/abstract.tcl constraints/llc_quad_func.sdc
	@mkdir -p $(QUAD_ABSTRACT)
	latest=$$(cd $(QUAD_RESULTS) && ls -t 6_final.odb 5_1_grt.odb 4_cts.odb 2>/dev/null | head -1); \
	for corner in slow typical fast; do \
	  $(QUAD_FLOW) run RUN_SCRIPT=flow/llc_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    TYPICAL_LIB_FILES=$(QUAD_TYPICAL_LIBS) ABSTRACT_SOURCE=$${latest%.odb} ABSTRACT_DIR=$(QUAD_ABSTRACT) \
	    > $(QUAD_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done

quad-report: $(QUAD)/llc_quad_place.def
	$(QUAD_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl
	@cat $(QUAD_REPORTS)/place_summary.rpt
	python3 scripts/utilization.py $< $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(QUAD_LEFS)

quad-image: doc/images/llc_quad_place.png
doc/images/llc_quad_place.png: $(QUAD)/llc_quad_place.def flow/common/image.tcl
	@mkdir -p $(QUAD)/xdg && chmod 700 $(QUAD)/xdg
	IMAGE_DEF=$< IMAGE_LEFS="$(QUAD_LEFS)" IMAGE_PNG=$@ IMAGE_WIDTH=640 XDG_RUNTIME_DIR=$(QUAD)/xdg QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(QUAD)/image.log 2>&1

quad-early: $(QUAD)/llc_quad_place.def
	signoff run signoff/llc_quad.toml --early $< --out build/signoff/llc_quad.early
include flow/llc_tag/rules.mk flow/llc_bank/rules.mk
include tools/eq.mk
include tests/rules.mk
include model/murphi/model.mk
include ci.mk
