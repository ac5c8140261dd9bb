# data quadrant
QUAD := build/llc_quad
QUAD_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/quad/*.sv)
export QUAD_RTL
QUAD_MACROS := fakeram_256x128 fakeram_256x64
QUAD_LIBS := $(foreach macro,$(QUAD_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
QUAD_LEFS := $(foreach macro,$(QUAD_MACROS),$(KIT)/lef/$(macro).lef)
QUAD_RESULTS := $(QUAD)/results/asap7/llc_quad/base
QUAD_REPORTS := $(QUAD)/reports/asap7/llc_quad/base
# The flow's stage targets name no order among themselves, so they run one at
# a time even when make itself runs with jobs.
QUAD_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_quad/config.mk \
  WORK_HOME=$(QUAD) NUM_CORES=$(NUM_CORES)

.PHONY: quad-synth quad-floorplan quad-place quad-cts quad-grt quad-route quad-gds quad-abstract quad-report quad-image \
  quad-early quad-final-report quad-route-image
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
	$(call stamp,$@,$< constraints/llc_quad_func.sdc constraints/llc_quad_layout.sdc flow/llc_quad/config.mk flow/llc_quad/floorplan.mk \
	  flow/llc_quad/pins.tcl flow/llc_quad/macros.tcl flow/llc_quad/tapcell.tcl flow/llc_quad/pdn.tcl flow/llc_quad/post_pdn.tcl \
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
	$(call stamp,$@,$< flow/llc_quad/cts.mk flow/llc_quad/pre_cts.tcl flow/llc_quad/post_cts.tcl flow/llc_quad/hold.tcl flow/common/report_summary.tcl,)

$(QUAD)/llc_quad_cts.def: $(QUAD)/cts.sum $(QUAD)/llc_quad_place.def
	$(QUAD_FLOW) do-cts
	$(call write_def,$(QUAD_RESULTS)/4_cts.odb,$@)

$(QUAD)/grt.sum: $(QUAD)/cts.sum FORCE
	$(call stamp,$@,$< flow/llc_quad/route.mk flow/llc_quad/pre_grt.tcl flow/llc_quad/post_grt.tcl flow/llc_quad/hold.tcl flow/common/report_summary.tcl,)

$(QUAD)/llc_quad_grt.def: $(QUAD)/grt.sum $(QUAD)/llc_quad_cts.def
	$(QUAD_FLOW) do-5_1_grt
	$(call write_def,$(QUAD_RESULTS)/5_1_grt.odb,$@)
	@cat $(QUAD_REPORTS)/grt_summary.rpt

# routed and filled
$(QUAD)/llc_quad_route.def: $(QUAD)/llc_quad_grt.def
	$(QUAD_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(QUAD_RESULTS)/5_route.odb,$@)

# The ECO stage repairs the routed database and reroutes what it changed, the
# flow's last stage writes the final database from it, and the threshold
# swaps on input paths follow.
$(QUAD)/eco.sum: $(QUAD)/llc_quad_route.def FORCE
	$(call stamp,$@,$< flow/common/eco.tcl flow/common/vt_choose.tcl flow/common/vt_apply.tcl constraints/llc_quad_func.sdc \
	  constraints/llc_quad_layout.sdc,)

$(QUAD)/llc_quad_final.def: $(QUAD)/eco.sum
	$(QUAD_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SDC=constraints/llc_quad_layout.sdc > $(QUAD)/eco.log 2>&1 \
	  || { tail -20 $(QUAD)/eco.log; exit 1; }
	@grep '^eco: ' $(QUAD)/eco.log
	cp $(QUAD_RESULTS)/6_1_fill.sdc $(QUAD_RESULTS)/6_final.sdc
	$(QUAD_FLOW) do-6_report
	$(QUAD_FLOW) run RUN_SCRIPT=flow/common/vt_choose.tcl RUN_LOG_NAME_STEM=vt_choose VT_SDC=constraints/llc_quad_layout.sdc
	$(QUAD_FLOW) run RUN_SCRIPT=flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=vt_apply
	cp $(QUAD_RESULTS)/6_final.def $@

$(QUAD)/llc_quad_final.gds: $(QUAD)/llc_quad_final.def
	$(QUAD_FLOW) do-gds
	cp $(QUAD_RESULTS)/6_final.gds $@

# Views for the top from the routed database, on its extracted wires: the LEF,
# and a timing view for each corner written in a session with that corner
# alone, from the function constraints, which hold scan_en low. The typical
# view serves the sign-off command's typical corner.
QUAD_ABSTRACT = $(QUAD)/abstract
QUAD_TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)'
quad-abstract: $(QUAD_ABSTRACT)/llc_quad.lef
$(QUAD_ABSTRACT)/llc_quad.lef: $(QUAD)/llc_quad_final.def flow/llc_quad/abstract.tcl constraints/llc_quad_func.sdc \
  scripts/segment_supply_pins.py
	@mkdir -p $(QUAD_ABSTRACT)
	for corner in slow typical fast; do \
	  $(QUAD_FLOW) run RUN_SCRIPT=flow/llc_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    QUAD_SDC=constraints/llc_quad_func.sdc TYPICAL_LIB_FILES=$(QUAD_TYPICAL_LIBS) ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(QUAD_ABSTRACT) \
	    > $(QUAD_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/segment_supply_pins.py $@ $@.segmented M5 $(SUPPLY_SEGMENT) && mv $@.segmented $@

# Summary of the routed database; CI fails on a missing line.
QUAD_SECTIONS := 'slow setup' 'slow hold' 'fast setup' 'fast hold' 'router violations' 'unrouted nets' \
  'hold buffers' 'macros' 'taps' 'cells' 'utilization'
quad-final-report: $(QUAD)/llc_quad_final.def
	rm -f $(QUAD_REPORTS)/final_summary.rpt
	$(QUAD_FLOW) run RUN_SCRIPT=flow/llc_quad/final_report.tcl RUN_LOG_NAME_STEM=final_summary \
	  > $(QUAD)/final_summary.log 2>&1 || { tail -20 $(QUAD)/final_summary.log; exit 1; }
	python3 scripts/utilization.py $< $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(QUAD_LEFS) >> $(QUAD_REPORTS)/final_summary.rpt
	@cat $(QUAD_REPORTS)/final_summary.rpt
	@for section in $(QUAD_SECTIONS); do \
	  grep -q "^$$section " $(QUAD_REPORTS)/final_summary.rpt || { echo "final summary: no $$section"; exit 1; }; \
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

quad-route-image: doc/images/llc_quad_route.png
doc/images/llc_quad_route.png: $(QUAD)/llc_quad_final.def flow/common/image.tcl
	@mkdir -p $(QUAD)/xdg && chmod 700 $(QUAD)/xdg
	IMAGE_DEF=$< IMAGE_LEFS="$(QUAD_LEFS)" IMAGE_PNG=$(QUAD)/llc_quad_route.png IMAGE_WIDTH=640 XDG_RUNTIME_DIR=$(QUAD)/xdg \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/common/image.tcl > $(QUAD)/route_image.log 2>&1
	convert $(QUAD)/llc_quad_route.png -resize 640x -colors 32 +dither -strip $@

quad-early: $(QUAD)/llc_quad_place.def
	signoff run signoff/llc_quad.toml --early $< --out build/signoff/llc_quad.early
