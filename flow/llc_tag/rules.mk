# tag partition
TAG := build/llc_tag
TAG_RTL ?= $(wildcard rtl/common/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tag/*.sv)
export TAG_RTL
TAG_MACROS := fakeram_256x128 fakeregfile_128x64
TAG_LIBS := $(foreach macro,$(TAG_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
TAG_LEFS := $(foreach macro,$(TAG_MACROS),$(KIT)/lef/$(macro).lef)
TAG_RESULTS := $(TAG)/results/asap7/llc_tag/base
TAG_REPORTS := $(TAG)/reports/asap7/llc_tag/base
# The flow's stage targets name no order among themselves, so they run one at
# a time even when make itself runs with jobs.
TAG_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_tag/config.mk \
  WORK_HOME=$(TAG) NUM_CORES=$(NUM_CORES)

.PHONY: tag-synth tag-floorplan tag-place tag-cts tag-grt tag-route tag-eco tag-gds tag-report tag-image tag-route-image \
  tag-early tag-abstract
tag-synth: $(TAG)/synth/llc_tag.v
tag-floorplan: $(TAG)/llc_tag_floorplan.def
tag-place: $(TAG)/llc_tag_place.def
tag-cts: $(TAG)/llc_tag_cts.def
tag-grt: $(TAG)/llc_tag_grt.def
tag-route: $(TAG)/llc_tag_route.def
tag-eco: $(TAG)/llc_tag_final.def
tag-gds: $(TAG)/llc_tag_final.gds

$(TAG)/synth.sum: FORCE
	$(call stamp,$@,$(TAG_RTL) constraints/llc_tag_func.sdc tools/synth.tcl tools/flow.mk,$(TAG_LIBS) $(TAG_LEFS))

$(TAG)/synth/llc_tag.v: $(TAG)/synth.sum
	$(call synthesize,llc_tag,$(TAG_RTL),constraints/llc_tag_func.sdc,$(TAG_LIBS),$(TAG_LEFS),$(TAG)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(TAG)/synth/results.rpt

$(TAG)/floorplan.sum: $(TAG)/synth/llc_tag.v FORCE
	$(call stamp,$@,$< constraints/llc_tag_func.sdc constraints/llc_tag_layout.sdc flow/llc_tag/config.mk flow/llc_tag/floorplan.mk \
	  flow/llc_tag/pins.tcl flow/llc_tag/macros.tcl flow/llc_tag/tapcell.tcl flow/llc_tag/pdn.tcl \
	  flow/llc_tag/pdn_links.tcl flow/common/scan_swap.tcl,$(NUM_CORES))

$(TAG)/llc_tag_floorplan.def: $(TAG)/floorplan.sum
	$(TAG_FLOW) do-yosys do-1_synth do-floorplan
	$(call write_def,$(TAG_RESULTS)/2_floorplan.odb,$@)

$(TAG)/place.sum: $(TAG)/floorplan.sum FORCE
	$(call stamp,$@,$< flow/llc_tag/place.mk flow/llc_tag/global_place.tcl flow/common/scan_stitch.tcl,)

$(TAG)/llc_tag_place.def: $(TAG)/place.sum $(TAG)/llc_tag_floorplan.def
	$(TAG_FLOW) do-place do-3_6_place_repair_timing
	$(call write_def,$(TAG_RESULTS)/3_6_place_repair_timing.odb,$@)

$(TAG)/cts.sum: $(TAG)/place.sum FORCE
	$(call stamp,$@,$< flow/llc_tag/cts.mk flow/llc_tag/pre_cts.tcl flow/llc_tag/post_cts.tcl flow/common/report_summary.tcl,)

$(TAG)/llc_tag_cts.def: $(TAG)/cts.sum $(TAG)/llc_tag_place.def
	$(TAG_FLOW) do-cts
	$(call write_def,$(TAG_RESULTS)/4_cts.odb,$@)
	@cat $(TAG_REPORTS)/cts_summary.rpt

$(TAG)/grt.sum: $(TAG)/cts.sum FORCE
	$(call stamp,$@,$< flow/llc_tag/route.mk flow/llc_tag/pre_grt.tcl flow/llc_tag/post_grt.tcl flow/common/report_summary.tcl,)

# The summary reads the congestion reports, which a route without overflow
# doesn't write, so those of an earlier run are removed first.
$(TAG)/llc_tag_grt.def: $(TAG)/grt.sum $(TAG)/llc_tag_cts.def
	rm -f $(TAG_REPORTS)/congestion*.rpt
	$(TAG_FLOW) do-5_1_grt
	$(call write_def,$(TAG_RESULTS)/5_1_grt.odb,$@)
	@cat $(TAG_REPORTS)/grt_summary.rpt

# routed and filled
$(TAG)/llc_tag_route.def: $(TAG)/llc_tag_grt.def
	$(TAG_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TAG_RESULTS)/5_route.odb,$@)

# The ECO repairs hold on the routed database and reroutes what it changed,
# the flow's last stage then writes the final database, DEF and netlist from
# it, and the threshold swaps on input paths follow, as in the quadrant. Its
# constraints are those it wrote, with the port delays taken from the routed
# tree.
# the hold buffers of the port paths are RVT, so these may take SLVT too
TAG_VT_FROM := R L
$(TAG)/eco.sum: $(TAG)/llc_tag_route.def FORCE
	$(call stamp,$@,$< flow/common/eco.tcl flow/common/vt_choose.tcl flow/common/vt_apply.tcl constraints/llc_tag_func.sdc \
	  constraints/llc_tag_layout.sdc,$(TAG_VT_FROM))

$(TAG)/llc_tag_final.def: $(TAG)/eco.sum
	$(TAG_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SDC=constraints/llc_tag_layout.sdc > $(TAG)/eco.log 2>&1 \
	  || { tail -20 $(TAG)/eco.log; exit 1; }
	@grep '^eco: ' $(TAG)/eco.log
	cp $(TAG_RESULTS)/6_1_fill.sdc $(TAG_RESULTS)/6_final.sdc
	$(TAG_FLOW) do-6_report
	$(TAG_FLOW) run RUN_SCRIPT=flow/common/vt_choose.tcl RUN_LOG_NAME_STEM=vt_choose VT_SDC=constraints/llc_tag_layout.sdc \
	  VT_FROM='$(TAG_VT_FROM)'
	$(TAG_FLOW) run RUN_SCRIPT=flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=vt_apply
	cp $(TAG_RESULTS)/6_final.def $@

$(TAG)/llc_tag_final.gds: $(TAG)/llc_tag_final.def
	$(TAG_FLOW) do-gds
	cp $(TAG_RESULTS)/6_final.gds $@

.PHONY: tag-final-report
tag-final-report: $(TAG)/llc_tag_final.def
	rm -f $(TAG_REPORTS)/final_summary.rpt
	$(TAG_FLOW) run RUN_SCRIPT=flow/llc_tag/final_report.tcl > $(TAG)/final_report.log 2>&1 || { tail -20 $(TAG)/final_report.log; exit 1; }
	python3 scripts/utilization.py --config flow/llc_tag/config.mk $< $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(TAG_LEFS) \
	  >> $(TAG_REPORTS)/final_summary.rpt
	@cat $(TAG_REPORTS)/final_summary.rpt
	@for section in 'slow setup' 'slow hold' 'fast setup' 'fast hold' 'router violations' 'unrouted nets' \
	  'hold buffers' 'macros' 'taps' 'utilization'; do \
	  grep -q "^$$section " $(TAG_REPORTS)/final_summary.rpt || { echo "final report: no $$section"; exit 1; }; \
	done

tag-report: $(TAG)/llc_tag_place.def
	$(TAG_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl
	@cat $(TAG_REPORTS)/place_summary.rpt
	python3 scripts/utilization.py --config flow/llc_tag/config.mk $< $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(TAG_LEFS)

tag-image: doc/images/llc_tag_place.png
# A width of 640 pixels and a palette of 32 colours keep the picture small enough for the documents.
doc/images/llc_tag_place.png: $(TAG)/llc_tag_place.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(TAG_LEFS)" IMAGE_PNG=$(TAG)/llc_tag_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(TAG)/image.log 2>&1
	convert $(TAG)/llc_tag_place.png -resize 640x -colors 32 +dither -strip $@

tag-route-image: doc/images/llc_tag_route.png
doc/images/llc_tag_route.png: $(TAG)/llc_tag_final.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(TAG_LEFS)" IMAGE_PNG=$(TAG)/llc_tag_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(TAG)/route_image.log 2>&1
	convert $(TAG)/llc_tag_route.png -resize 640x -colors 32 +dither -strip $@

tag-early: $(TAG)/llc_tag_place.def
	signoff run signoff/llc_tag.toml --early $< --out build/signoff/llc_tag.early

# Views for the top from the routed database: LEF and a timing view for each
# corner, each corner in a session of its own, on its extracted wires. The
# typical view serves the sign-off command's typical corner.
TAG_TYPICAL_LIBS := '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)'
tag-abstract: $(TAG)/views/llc_tag.lef
$(TAG)/views/llc_tag.lef: $(TAG)/llc_tag_final.def flow/llc_tag/abstract.tcl constraints/llc_tag_func.sdc \
  scripts/segment_supply_pins.py
	for corner in slow typical fast; do \
	  $(TAG_FLOW) run RUN_SCRIPT=flow/llc_tag/abstract.tcl CORNERS=$$corner ABSTRACT_SOURCE=6_final \
	    ABSTRACT_SDC=constraints/llc_tag_func.sdc ABSTRACT_DIR=$(TAG)/views TYPICAL_LIB_FILES=$(TAG_TYPICAL_LIBS) \
	    > $(TAG)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/segment_supply_pins.py $@ $@.segmented M5 $(SUPPLY_SEGMENT) && mv $@.segmented $@
