# late change of the data quadrant, on its frozen routed database
QUAD_ECO := build/llc_quad_eco
QUAD_ECO_RTL := $(addprefix $(ECO_SRC)/,$(QUAD_RTL))
QUAD_ECO_RESULTS := $(QUAD_ECO)/results/asap7/llc_quad/base
QUAD_ECO_REPORTS := $(QUAD_ECO)/reports/asap7/llc_quad/base
QUAD_ECO_CORES := 4
QUAD_ECO_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_quad/config.mk \
  WORK_HOME=$(QUAD_ECO) NUM_CORES=$(QUAD_ECO_CORES)

.PHONY: quad-eco-synth quad-eco quad-eco-gds quad-eco-abstract quad-eco-report
quad-eco-synth: $(QUAD_ECO)/synth/llc_quad.v
quad-eco: $(QUAD_ECO)/llc_quad_final.def
quad-eco-gds: $(QUAD_ECO)/llc_quad_final.gds
quad-eco-abstract: $(QUAD_ECO)/abstract/llc_quad.lef

# same script, constraints and libraries as the frozen synthesis
$(QUAD_ECO)/synth.sum: $(ECO_SRC)/applied.sum FORCE
	$(call stamp,$@,$(QUAD_ECO_RTL) constraints/llc_quad_func.sdc tools/synth.tcl tools/flow.mk,$(QUAD_LIBS) $(QUAD_LEFS))

$(QUAD_ECO)/synth/llc_quad.v: NUM_CORES := $(QUAD_ECO_CORES)
$(QUAD_ECO)/synth/llc_quad.v: $(QUAD_ECO)/synth.sum
	$(call synthesize,llc_quad,$(QUAD_ECO_RTL),constraints/llc_quad_func.sdc,$(QUAD_LIBS),$(QUAD_LEFS),$(QUAD_ECO)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(QUAD_ECO)/synth/results.rpt

# The merge registers take their new fan-in from the resynthesized netlist,
# and the registers that it no longer has leave the layout. The drivers'
# settings are derived in *Quadrant late change*, section Layout change.
QUAD_ECO_REGISTERS := *.merge10_code?*
QUAD_ECO_SPARE_REACH := 5
QUAD_ECO_DRIVE_LENGTH := 20
QUAD_ECO_REPEAT_LENGTH := 80
QUAD_ECO_REPEATER := BUFx2_ASAP7_75t_L
QUAD_ECO_KEEP_OUT := 195 25 214 76
QUAD_ECO_ISOLATOR := BUFx2_ASAP7_75t_L
QUAD_ECO_MACRO_MARGIN := 3
QUAD_ECO_SITE_REACH := 10
QUAD_ECO_CROWDED := 190 20 214 80
QUAD_ECO_ROUTED_REACH := 60
QUAD_ECO_IN_PLACE_REACH := 45
QUAD_ECO_LARGEST_DRIVE := 6
QUAD_ECO_PASSES := 1 2 3
QUAD_ECO_INPUT_LINKS := hold19879 none hold13481 BUFx8_ASAP7_75t_L hold19878 BUFx4_ASAP7_75t_L
QUAD_ECO_START := $(QUAD_RESULTS)/6_final.odb

$(QUAD_ECO)/eco.sum: $(QUAD_ECO)/synth/llc_quad.v FORCE
	$(call stamp,$@,$< $(QUAD)/synth/llc_quad.v $(QUAD_ECO_START) $(QUAD_RESULTS)/6_final.sdc \
	  $(wildcard flow/llc_quad_eco/*.tcl flow/llc_quad_eco/*.py) flow/llc_quad/config.mk constraints/llc_quad_layout.sdc,\
	  $(QUAD_ECO_REGISTERS) $(QUAD_ECO_SPARE_REACH) $(QUAD_ECO_DRIVE_LENGTH) $(QUAD_ECO_REPEAT_LENGTH) $(QUAD_ECO_REPEATER) $(QUAD_ECO_KEEP_OUT) $(QUAD_ECO_ISOLATOR) $(QUAD_ECO_MACRO_MARGIN) $(QUAD_ECO_SITE_REACH) $(QUAD_ECO_CROWDED) $(QUAD_ECO_ROUTED_REACH) $(QUAD_ECO_IN_PLACE_REACH) $(QUAD_ECO_LARGEST_DRIVE) $(QUAD_ECO_PASSES) $(QUAD_ECO_INPUT_LINKS))

# A pass places and routes the change, then lists the drivers whose routed
# wire calls for more drive than they have; the next pass starts again from
# the frozen database with those sizes, for at most three passes.
$(QUAD_ECO)/llc_quad_final.def: $(QUAD_ECO)/eco.sum
	rm -rf $(QUAD_ECO)/driver_sizes.txt $(QUAD_ECO)/kept
	for pass in $(QUAD_ECO_PASSES); do \
	  echo "pass $$pass"; \
	  $(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad_eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_START=$(QUAD_ECO_START) ECO_START_SDC=$(QUAD_RESULTS)/6_final.sdc ECO_NETLIST=$(QUAD_ECO)/synth/llc_quad.v \
	    ECO_FROZEN_NETLIST=$(QUAD)/synth/llc_quad.v ECO_REGISTERS='$(QUAD_ECO_REGISTERS)' SPARE_REACH=$(QUAD_ECO_SPARE_REACH) \
	    DRIVE_LENGTH=$(QUAD_ECO_DRIVE_LENGTH) REPEAT_LENGTH=$(QUAD_ECO_REPEAT_LENGTH) REPEATER=$(QUAD_ECO_REPEATER) \
	    LARGEST_DRIVE=$(QUAD_ECO_LARGEST_DRIVE) INPUT_LINKS='$(QUAD_ECO_INPUT_LINKS)' KEEP_OUT='$(QUAD_ECO_KEEP_OUT)' \
	    ISOLATOR=$(QUAD_ECO_ISOLATOR) MACRO_MARGIN=$(QUAD_ECO_MACRO_MARGIN) \
	    SITE_REACH=$(QUAD_ECO_SITE_REACH) DRIVER_SIZES=$(QUAD_ECO)/driver_sizes.txt \
	    > $(QUAD_ECO)/eco.log 2>&1 || { tail -20 $(QUAD_ECO)/eco.log; exit 1; }; \
	  grep '^eco: ' $(QUAD_ECO)/eco.log | grep -v -E '^eco: (spare|added) '; \
	  if ! $(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad_eco/route.tcl RUN_LOG_NAME_STEM=6_0_route \
	    CROWDED='$(QUAD_ECO_CROWDED)' > $(QUAD_ECO)/route.log 2>&1; then \
	    grep '^eco: ' $(QUAD_ECO)/route.log; \
	    test -d $(QUAD_ECO)/kept || exit 1; \
	    echo "pass $$pass does not route clean: the last clean pass is kept"; \
	    cp $(QUAD_ECO)/kept/*.def $(QUAD_ECO)/kept/*.txt $(QUAD_ECO_RESULTS)/; cp $(QUAD_ECO)/kept/*.rpt $(QUAD_ECO_REPORTS)/; \
	    break; \
	  fi; \
	  grep '^eco: ' $(QUAD_ECO)/route.log; \
	  python3 flow/llc_quad_eco/splice.py $(QUAD_ECO_RESULTS)/6_0_eco.def $(QUAD_ECO_RESULTS)/6_0_route.def \
	    $(QUAD_ECO_RESULTS)/6_1_route.def || exit 1; \
	  mkdir -p $(QUAD_ECO)/kept; \
	  cp $(QUAD_ECO_RESULTS)/6_0_eco.def $(QUAD_ECO_RESULTS)/6_0_eco_paths.txt $(QUAD_ECO_RESULTS)/6_1_route.def \
	    $(QUAD_ECO_REPORTS)/eco_changes.rpt $(QUAD_ECO_REPORTS)/eco_drc.rpt $(QUAD_ECO)/kept/; \
	  $(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad_eco/sizes.tcl RUN_LOG_NAME_STEM=6_1_sizes ROUTED_REACH=$(QUAD_ECO_ROUTED_REACH) \
	    LARGEST_DRIVE=$(QUAD_ECO_LARGEST_DRIVE) DRIVER_SIZES=$(QUAD_ECO)/driver_sizes.txt \
	    > $(QUAD_ECO)/sizes.log 2>&1 || { tail -20 $(QUAD_ECO)/sizes.log; exit 1; }; \
	  grep '^eco: ' $(QUAD_ECO)/sizes.log; \
	  if grep -q '^eco: 0 drivers need' $(QUAD_ECO)/sizes.log; then break; fi; \
	done
	$(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad_eco/finish.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  IN_PLACE_REACH=$(QUAD_ECO_IN_PLACE_REACH) LARGEST_DRIVE=$(QUAD_ECO_LARGEST_DRIVE) \
	  > $(QUAD_ECO)/finish.log 2>&1 || { tail -20 $(QUAD_ECO)/finish.log; exit 1; }
	@grep '^eco: ' $(QUAD_ECO)/finish.log | grep -v '^eco: sized '
	cp $(QUAD_ECO_RESULTS)/6_1_fill.sdc $(QUAD_ECO_RESULTS)/6_final.sdc
	$(QUAD_ECO_FLOW) do-6_report > $(QUAD_ECO)/report.log 2>&1 || { tail -20 $(QUAD_ECO)/report.log; exit 1; }
	cp $(QUAD_ECO_RESULTS)/6_final.def $@

# The [frozen] except list and the goals of the change's sign-off, worked out
# from the frozen DEF and the new netlist, and checked against the stage's
# change report.
.PHONY: quad-eco-except
quad-eco-except: $(QUAD_ECO)/synth/llc_quad.v
	python3 scripts/frozen_except.py $(QUAD)/llc_quad_final.def $(QUAD)/synth/llc_quad.v $< signoff/llc_quad_eco.toml \
	  --lef $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(QUAD_LEFS) --registers '$(QUAD_ECO_REGISTERS)' \
	  --keep-out $(QUAD_ECO_KEEP_OUT) --spare-reach $(QUAD_ECO_SPARE_REACH) --isolator $(QUAD_ECO_ISOLATOR) \
	  --macro-margin $(QUAD_ECO_MACRO_MARGIN) --repeat-length $(QUAD_ECO_REPEAT_LENGTH) --repeater $(QUAD_ECO_REPEATER) \
	  --input-links $(QUAD_ECO_INPUT_LINKS) --check $(QUAD_ECO_REPORTS)/eco_changes.rpt

$(QUAD_ECO)/llc_quad_final.gds: $(QUAD_ECO)/llc_quad_final.def
	$(QUAD_ECO_FLOW) do-gds > $(QUAD_ECO)/gds.log 2>&1 || { tail -20 $(QUAD_ECO)/gds.log; exit 1; }
	cp $(QUAD_ECO_RESULTS)/6_final.gds $@

# Views for the top, as for the frozen quadrant. The top placed the frozen
# LEF, so the new one must equal it, pin for pin.
$(QUAD_ECO)/abstract/llc_quad.lef: $(QUAD_ECO)/llc_quad_final.def flow/llc_quad/abstract.tcl constraints/llc_quad_func.sdc \
  scripts/segment_supply_pins.py flow/llc_quad_eco/same_lef.py
	@mkdir -p $(dir $@)
	for corner in slow typical fast; do \
	  $(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    QUAD_SDC=constraints/llc_quad_func.sdc TYPICAL_LIB_FILES=$(QUAD_TYPICAL_LIBS) ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(dir $@) \
	    > $(dir $@)$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/segment_supply_pins.py $@ $@.segmented M5 $(SUPPLY_SEGMENT) && mv $@.segmented $@
	@python3 flow/llc_quad_eco/same_lef.py $(QUAD_ABSTRACT)/llc_quad.lef $@ || { \
	  echo "quad-eco-abstract: the LEF differs from the frozen quadrant's"; mv $@ $@.differs; exit 1; }

# summary of the changed database, as for the frozen one
quad-eco-report: $(QUAD_ECO)/llc_quad_final.def
	rm -f $(QUAD_ECO_REPORTS)/final_summary.rpt
	$(QUAD_ECO_FLOW) run RUN_SCRIPT=flow/llc_quad/final_report.tcl RUN_LOG_NAME_STEM=final_summary \
	  > $(QUAD_ECO)/final_summary.log 2>&1 || { tail -20 $(QUAD_ECO)/final_summary.log; exit 1; }
	python3 scripts/utilization.py $< $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(QUAD_LEFS) >> $(QUAD_ECO_REPORTS)/final_summary.rpt
	@cat $(QUAD_ECO_REPORTS)/final_summary.rpt
	@for section in $(QUAD_SECTIONS); do \
	  grep -q "^$$section " $(QUAD_ECO_REPORTS)/final_summary.rpt || { echo "final summary: no $$section"; exit 1; }; \
	done

# scan shift through the closed chains, on the changed database
QUAD_ECO_NETLIST := $(QUAD_ECO)/sim/llc_quad.v

$(QUAD_ECO_NETLIST): $(QUAD_ECO)/llc_quad_final.def tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(QUAD_ECO_RESULTS)/6_final.odb NETLIST_V=$@ $(OPENROAD_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

# The simulation folder is the change's own, cell models included.
.PHONY: quad-eco-scan quad-eco-scan-shift
quad-eco-scan: $(QUAD_ECO_NETLIST)
	@$(MAKE) --no-print-directory SIM=$(QUAD_ECO)/sim quad-eco-scan-shift

quad-eco-scan-shift: $(SIM_CELLS)
	$(call scan_check,llc_quad,$(QUAD_SCAN_CHAINS),$(QUAD_ECO_NETLIST),)
