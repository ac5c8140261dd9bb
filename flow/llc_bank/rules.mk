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
export BANK_QUAD_GDS := $(QUAD)/llc_quad_final.gds
export BANK_TAG_GDS := $(TAG)/llc_tag_final.gds

BANK_LIBS := $(foreach macro,$(BANK_MACROS),$(KIT)/lib/NLDM/$(macro).lib) $(BANK_TAG_SLOW) $(BANK_QUAD_SLOW)
BANK_LEFS := $(foreach macro,$(BANK_MACROS),$(KIT)/lef/$(macro).lef) $(BANK_TAG_LEF) $(BANK_QUAD_LEF)
# The flow's stage targets name no order among themselves, so they run one at
# a time even when make itself runs with jobs.
BANK_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_bank/config.mk \
  WORK_HOME=$(BANK) NUM_CORES=$(NUM_CORES) $(if $(BANK_HOLD_REPAIR),PRE_GLOBAL_ROUTE_TCL=flow/llc_bank/grt_stage.tcl)

# the ECO's script, and the hold repair's files where they differ from the default
BANK_ECO_SCRIPT := $(if $(BANK_HOLD_REPAIR),flow/llc_bank/eco_hold.tcl,flow/llc_bank/eco.tcl)
BANK_HOLD_FILES := $(if $(BANK_HOLD_REPAIR),$(BANK_HOLD_REPAIR) flow/llc_bank/grt_stage.tcl flow/llc_bank/eco_hold.tcl)

.PHONY: bank-synth bank-floorplan bank-place bank-report bank-image bank-sources bank-early \
  bank-cts bank-grt bank-route bank-eco bank-gds bank-clock-report bank-final-report bank-run bank-route-image
bank-synth: $(BANK)/synth/llc_bank.v
bank-floorplan: $(BANK)/llc_bank_floorplan.def
bank-place: $(BANK)/llc_bank_place.def
bank-cts: $(BANK)/llc_bank_cts.def
bank-grt: $(BANK)/llc_bank_grt.def
bank-route: $(BANK)/llc_bank_route.def
bank-eco: $(BANK)/llc_bank_final.def
bank-gds: $(BANK)/llc_bank_final.gds

$(BANK)/synth.sum: FORCE
	$(call stamp,$@,$(BANK_RTL) constraints/llc_bank_func.sdc tools/synth.tcl tools/flow.mk $(BANK_LIBS) $(BANK_LEFS),)

# The partitions' views enter by content through the stamp (a view rewritten
# by its partition's flow redoes the synthesis), and are never remade from
# here, since their engineers rewrite them from their own runs.
$(BANK)/synth/llc_bank.v: $(BANK)/synth.sum
	$(call synthesize,llc_bank,$(BANK_RTL),constraints/llc_bank_func.sdc,$(BANK_LIBS),$(BANK_LEFS),$(BANK)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BANK)/synth/results.rpt

$(BANK)/floorplan.sum: $(BANK)/synth/llc_bank.v FORCE
	$(call stamp,$@,$< $(BANK_LEFS) $(BANK_TAG_SLOW) $(BANK_TAG_FAST) $(BANK_QUAD_SLOW) $(BANK_QUAD_FAST) \
	  constraints/llc_bank_func.sdc flow/llc_bank/config.mk flow/llc_bank/floorplan.mk \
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

$(BANK)/cts.sum: $(BANK)/place.sum FORCE
	$(call stamp,$@,$< flow/llc_bank/cts.mk flow/llc_bank/pre_cts.tcl flow/llc_bank/post_cts.tcl \
	  flow/llc_bank/clock_report.tcl flow/llc_bank/insertion.tcl flow/common/report_summary.tcl,)

$(BANK)/llc_bank_cts.def: $(BANK)/cts.sum $(BANK)/llc_bank_place.def
	$(BANK_FLOW) do-cts
	$(call write_def,$(BANK_RESULTS)/4_cts.odb,$@)
	@cat $(BANK_REPORTS)/cts_summary.rpt

$(BANK)/grt.sum: $(BANK)/cts.sum FORCE
	$(call stamp,$@,$< flow/llc_bank/route.mk flow/llc_bank/pre_grt.tcl flow/llc_bank/post_grt.tcl $(BANK_HOLD_FILES),)

$(BANK)/llc_bank_grt.def: $(BANK)/grt.sum $(BANK)/llc_bank_cts.def
	$(BANK_FLOW) do-5_1_grt
	$(call write_def,$(BANK_RESULTS)/5_1_grt.odb,$@)
	@cat $(BANK_REPORTS)/grt_summary.rpt

# routed and filled
$(BANK)/llc_bank_route.def: $(BANK)/grt.sum $(BANK)/llc_bank_grt.def
	$(BANK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(BANK_RESULTS)/5_route.odb,$@)

# The ECO repairs slew, setup and hold on the routed database and reroutes
# the nets it changed; the routed repair (tools/flow.mk) then works on the
# database that it kept, and eco_slew.tcl puts repeaters on the long nets
# around the tag partition. The flow's last stage extracts the result and
# writes the final database, DEF and netlist.
#
# eco_slew.tcl takes the library's slew limit at the slow corner, which
# sign-off applies, and the longest wire between two repeaters, which keeps
# the slew at a load under that limit on the lower layers beside the tag.
export SLEW_LIMIT_PS := 320
export REPEATER_SPACING := 120
export REPEATER_CELL := BUFx12f_ASAP7_75t_SL

$(BANK)/eco.sum: $(BANK)/llc_bank_route.def FORCE
	$(call stamp,$@,$< flow/llc_bank/eco_session.tcl flow/llc_bank/eco.tcl $(ECO_ROUTED_REPAIR) flow/llc_bank/eco_slew.tcl \
	  flow/llc_bank/eco_finish.tcl flow/llc_bank/pre_grt.tcl constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc \
	  $(BANK_HOLD_FILES),\
	  $(SLEW_LIMIT_PS) $(REPEATER_SPACING) $(REPEATER_CELL))

$(BANK)/llc_bank_final.def: $(BANK)/eco.sum $(BANK)/llc_bank_route.def
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco > $(BANK)/eco.log 2>&1 \
	  || { tail -20 $(BANK)/eco.log; exit 1; }
	@grep '^eco: ' $(BANK)/eco.log
	$(BANK_FLOW) run RUN_SCRIPT=$(ECO_ROUTED_REPAIR) RUN_LOG_NAME_STEM=6_0_eco_routed > $(BANK)/eco_routed.log 2>&1 \
	  || { tail -20 $(BANK)/eco_routed.log; exit 1; }
	@grep '^eco: ' $(BANK)/eco_routed.log
	$(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew > $(BANK)/eco_slew.log 2>&1 \
	  || { tail -20 $(BANK)/eco_slew.log; exit 1; }
	@grep '^eco: ' $(BANK)/eco_slew.log | grep -v ' pins '
	$(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish > $(BANK)/eco_finish.log 2>&1 \
	  || { tail -20 $(BANK)/eco_finish.log; exit 1; }
	cp $(BANK_RESULTS)/6_1_fill.sdc $(BANK_RESULTS)/6_final.sdc
	$(BANK_FLOW) do-6_report
	cp $(BANK_RESULTS)/6_final.def $@

$(BANK)/gds.sum: $(BANK)/eco.sum FORCE
	$(call stamp,$@,$< $(wildcard $(BANK_QUAD_GDS) $(BANK_TAG_GDS)),)

$(BANK)/llc_bank_final.gds: $(BANK)/gds.sum $(BANK)/llc_bank_final.def
	$(BANK_FLOW) do-gds
	cp $(BANK_RESULTS)/6_final.gds $@

# Clock arrival at the registers, port registers, macros and partitions, in a
# session for each corner from the latest database with a tree.
bank-clock-report:
	latest=$$(cd $(BANK_RESULTS) && ls -t 6_final.odb 5_1_grt.odb 4_cts.odb 2>/dev/null | head -1); \
	for corner in slow fast; do \
	  $(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/clock_session.tcl RUN_LOG_NAME_STEM=clock_$$corner CORNERS=$$corner \
	    CLOCK_DB=$${latest%.odb} CLOCK_REPORT=$(BANK_REPORTS)/clock_$$corner.rpt > $(BANK)/clock_$$corner.log 2>&1 || exit 1; \
	  echo "$$corner corner, $$latest"; cat $(BANK_REPORTS)/clock_$$corner.rpt; \
	done

# Setup and hold at both corners on the routed parasitics, router markers,
# unrouted nets and utilization of the final database; fails on a missing part.
bank-final-report:
	$(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/final_report.tcl RUN_LOG_NAME_STEM=bank_final_report \
	  > $(BANK)/final_report.log 2>&1 || { tail -20 $(BANK)/final_report.log; exit 1; }
	@cat $(BANK_REPORTS)/final_summary.rpt
	@for part in 'slow setup' 'slow hold' 'fast setup' 'fast hold' 'router markers' 'unrouted nets' 'utilization'; do \
	  grep -q "^$$part " $(BANK_REPORTS)/final_summary.rpt || { echo "final report: no $$part"; exit 1; }; \
	done

# a script of one's own on the bank's databases: make bank-run BANK_SCRIPT=FILE
bank-run:
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_SCRIPT) RUN_LOG_NAME_STEM=$(basename $(notdir $(BANK_SCRIPT)))

bank-route-image: doc/images/llc_bank_route.png
doc/images/llc_bank_route.png: $(BANK)/llc_bank_final.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(BANK_LEFS)" IMAGE_PNG=$(BANK)/llc_bank_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(BANK)/route_image.log 2>&1
	convert $(BANK)/llc_bank_route.png -resize 640x -colors 32 +dither -strip $@

bank-report: $(BANK)/llc_bank_place.def
	$(BANK_FLOW) run RUN_SCRIPT=flow/common/report_place.tcl
	$(BANK_FLOW) run RUN_SCRIPT=flow/llc_bank/route_check.tcl RUN_LOG_NAME_STEM=route_check > $(BANK)/route_check.log 2>&1
	@cat $(BANK_REPORTS)/place_summary.rpt
	@grep -A12 'Final congestion report' $(BANK)/route_check.log

# Bump feed points for the sign-off command's power.sources. The file is
# committed, since signoff/llc_bank.toml includes it whole.
bank-sources: signoff/llc_bank.sources.toml
signoff/llc_bank.sources.toml: $(BANK)/llc_bank_final.def scripts/bumps.py
	python3 scripts/bumps.py $< > $@

bank-image: doc/images/llc_bank_place.png
# A width of 640 pixels and a palette of 32 colours keep the picture small enough for the documents.
doc/images/llc_bank_place.png: $(BANK)/llc_bank_place.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(BANK_LEFS)" IMAGE_PNG=$(BANK)/llc_bank_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(BANK)/image.log 2>&1
	convert $(BANK)/llc_bank_place.png -resize 640x -colors 32 +dither -strip $@

bank-early: $(BANK)/llc_bank_place.def
	signoff run signoff/llc_bank.toml --early $< --out build/signoff/llc_bank.early
