# the top on the changed quadrant's views
# The quadrant's change keeps its LEF and ports (quad-eco-abstract compares
# the LEF), so the top's routed database keeps its cells and wires but for
# the clock balance of the partitions, which the changed quadrant's longer
# insertion delay calls for (flow/llc_bank_eco/eco.tcl), and the routed
# repair, which keeps BANK_ECO_SETUP_MARGIN in hand since flat timing reads
# the quadrants' output paths later than their Liberty views do. Its GDS is
# merged with the changed quadrant's.
BANK_ECO := build/llc_bank_eco
BANK_ECO_RESULTS := $(BANK_ECO)/results/asap7/llc_bank/base
BANK_ECO_REPORTS := $(BANK_ECO)/reports/asap7/llc_bank/base
BANK_ECO_VIEWS := BANK_QUAD_SLOW=$(QUAD_ECO)/abstract/llc_quad_slow.lib BANK_QUAD_FAST=$(QUAD_ECO)/abstract/llc_quad_fast.lib \
  BANK_QUAD_GDS=$(QUAD_ECO)/llc_quad_final.gds
BANK_ECO_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_bank/config.mk \
  WORK_HOME=$(BANK_ECO) NUM_CORES=$(NUM_CORES) $(BANK_ECO_VIEWS)
BANK_ECO_BALANCE_LATE := 10
BANK_ECO_BALANCE_CELLS := BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
BANK_ECO_BALANCE_HOLD := 10
BANK_ECO_BALANCE_EARLY := u_quad1
BANK_ECO_BALANCE_TAP := u_quad1 u_quad3
BANK_ECO_BALANCE_TAP_CELLS := BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
BANK_ECO_SETUP_MARGIN := 20

.PHONY: bank-eco-views bank-eco-gds
bank-eco-views: $(BANK_ECO)/llc_bank_final.def
bank-eco-gds: $(BANK_ECO)/llc_bank_final.gds

$(BANK_ECO)/eco.sum: $(BANK)/llc_bank_final.def $(QUAD_ECO)/abstract/llc_quad.lef FORCE
	$(call stamp,$@,$(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/5_route.sdc $(QUAD_ECO)/abstract/llc_quad_slow.lib \
	  $(QUAD_ECO)/abstract/llc_quad_fast.lib $(QUAD_ECO)/abstract/llc_quad.lef flow/llc_bank_eco/start.tcl flow/llc_bank_eco/eco.tcl \
	  flow/llc_bank/eco_session.tcl flow/llc_bank/insertion.tcl flow/llc_bank/pre_grt.tcl $(ECO_ROUTED_MARGIN_REPAIR) \
	  flow/llc_bank/eco_finish.tcl flow/llc_bank/final_report.tcl constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc,\
	  $(BANK_ECO_BALANCE_LATE) $(BANK_ECO_BALANCE_CELLS) $(BANK_ECO_BALANCE_HOLD) $(BANK_ECO_SETUP_MARGIN) $(BANK_ECO_BALANCE_EARLY) \
	  $(BANK_ECO_BALANCE_TAP) $(BANK_ECO_BALANCE_TAP_CELLS))

$(BANK_ECO)/llc_bank_final.def: $(BANK_ECO)/eco.sum
	rm -rf $(BANK_ECO_RESULTS) $(BANK_ECO_REPORTS)
	@mkdir -p $(BANK_ECO_RESULTS)
	cp $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/5_route.sdc $(BANK_ECO_RESULTS)/
	$(BANK_ECO_FLOW) run RUN_SCRIPT=flow/llc_bank_eco/start.tcl RUN_LOG_NAME_STEM=6_0_start > $(BANK_ECO)/start.log 2>&1 \
	  || { tail -20 $(BANK_ECO)/start.log; exit 1; }
	$(BANK_ECO_FLOW) run RUN_SCRIPT=flow/llc_bank_eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco BALANCE_LATE=$(BANK_ECO_BALANCE_LATE) \
	  BALANCE_CELLS='$(BANK_ECO_BALANCE_CELLS)' BALANCE_HOLD=$(BANK_ECO_BALANCE_HOLD) BALANCE_EARLY='$(BANK_ECO_BALANCE_EARLY)' BALANCE_TAP='$(BANK_ECO_BALANCE_TAP)' \
	  BALANCE_TAP_CELLS='$(BANK_ECO_BALANCE_TAP_CELLS)' \
	  > $(BANK_ECO)/eco.log 2>&1 || { tail -20 $(BANK_ECO)/eco.log; exit 1; }
	@grep '^eco: ' $(BANK_ECO)/eco.log
	$(BANK_ECO_FLOW) run RUN_SCRIPT=$(ECO_ROUTED_MARGIN_REPAIR) RUN_LOG_NAME_STEM=6_0_eco_routed ECO_SETUP_MARGIN=$(BANK_ECO_SETUP_MARGIN) \
	  > $(BANK_ECO)/eco_routed.log 2>&1 \
	  || { tail -20 $(BANK_ECO)/eco_routed.log; exit 1; }
	@grep '^eco: ' $(BANK_ECO)/eco_routed.log
	$(BANK_ECO_FLOW) run RUN_SCRIPT=flow/llc_bank/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish > $(BANK_ECO)/eco_finish.log 2>&1 \
	  || { tail -20 $(BANK_ECO)/eco_finish.log; exit 1; }
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ECO_FLOW) do-6_report > $(BANK_ECO)/report.log 2>&1 || { tail -20 $(BANK_ECO)/report.log; exit 1; }
	$(BANK_ECO_FLOW) run RUN_SCRIPT=flow/llc_bank/final_report.tcl RUN_LOG_NAME_STEM=bank_final_report \
	  > $(BANK_ECO)/final_report.log 2>&1 || { tail -20 $(BANK_ECO)/final_report.log; exit 1; }
	@cat $(BANK_ECO_REPORTS)/final_summary.rpt
	@for part in 'slow setup' 'slow hold' 'fast setup' 'fast hold'; do \
	  grep -q "^$$part WNS" $(BANK_ECO_REPORTS)/final_summary.rpt || { echo "bank-eco-views: no $$part"; exit 1; }; \
	  grep -q "^$$part WNS -" $(BANK_ECO_REPORTS)/final_summary.rpt && { echo "bank-eco-views: $$part misses"; exit 1; }; \
	done; true
	cp $(BANK_ECO_RESULTS)/6_final.def $@

$(BANK_ECO)/llc_bank_final.gds: $(BANK_ECO)/llc_bank_final.def $(QUAD_ECO)/llc_quad_final.gds $(TAG)/llc_tag_final.gds
	$(BANK_ECO_FLOW) do-gds > $(BANK_ECO)/gds.log 2>&1 || { tail -20 $(BANK_ECO)/gds.log; exit 1; }
	cp $(BANK_ECO_RESULTS)/6_final.gds $@

# the routed picture of the bank on the changed quadrant
.PHONY: bank-eco-route-image
bank-eco-route-image: doc/images/llc_bank_eco_route.png
doc/images/llc_bank_eco_route.png: $(BANK_ECO)/llc_bank_final.def flow/common/image.tcl
	IMAGE_DEF=$< IMAGE_LEFS="$(BANK_LEFS)" IMAGE_PNG=$(BANK_ECO)/llc_bank_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -gui flow/common/image.tcl > $(BANK_ECO)/route_image.log 2>&1
	convert $(BANK_ECO)/llc_bank_route.png -resize 640x -colors 32 +dither -strip $@

# scan shift through the released bank's 48 chains: the top's and the changed
# quadrant's routed netlists, with the tag partition's routed netlist, in a
# simulation folder of their own
BANK_ECO_NETLIST := $(BANK_ECO)/sim/llc_bank.v
TAG_FINAL_NETLIST := $(BANK_ECO)/sim/llc_tag.v

$(BANK_ECO_NETLIST): $(BANK_ECO)/llc_bank_final.def tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(BANK_ECO_RESULTS)/6_final.odb NETLIST_V=$@ $(OPENROAD_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(TAG_FINAL_NETLIST): $(TAG)/llc_tag_final.def tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(TAG_RESULTS)/6_final.odb NETLIST_V=$@ $(OPENROAD_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

.PHONY: bank-eco-scan bank-eco-scan-shift
bank-eco-scan: $(BANK_ECO_NETLIST) $(TAG_FINAL_NETLIST) $(QUAD_ECO_NETLIST)
	@$(MAKE) --no-print-directory SIM=$(BANK_ECO)/sim bank-eco-scan-shift

bank-eco-scan-shift: $(SIM_CELLS)
	$(call scan_check,llc_bank,48,$(BANK_ECO_NETLIST),$(TAG_FINAL_NETLIST) $(QUAD_ECO_NETLIST))
