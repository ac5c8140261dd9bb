# the top on the changed quadrant's views
# The quadrant's change keeps its LEF and ports (quad-eco-abstract compares
# the LEF), so the top's routed database stands as it is. Its timing is read
# again with the changed quadrant's Liberty, and its GDS is merged with the
# changed quadrant's. A failing report means that the views call for an ECO
# of the top's own, which this rule does not make.
BANK_ECO := build/llc_bank_eco
BANK_ECO_RESULTS := $(BANK_ECO)/results/asap7/llc_bank/base
BANK_ECO_REPORTS := $(BANK_ECO)/reports/asap7/llc_bank/base
BANK_ECO_VIEWS := BANK_QUAD_SLOW=$(QUAD_ECO)/abstract/llc_quad_slow.lib BANK_QUAD_FAST=$(QUAD_ECO)/abstract/llc_quad_fast.lib \
  BANK_QUAD_GDS=$(QUAD_ECO)/llc_quad_final.gds
BANK_ECO_FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/llc_bank/config.mk \
  WORK_HOME=$(BANK_ECO) NUM_CORES=$(NUM_CORES) $(BANK_ECO_VIEWS)
BANK_ECO_FILES := 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v

.PHONY: bank-eco-views bank-eco-gds
bank-eco-views: $(BANK_ECO)/llc_bank_final.def
bank-eco-gds: $(BANK_ECO)/llc_bank_final.gds

$(BANK_ECO)/views.sum: $(BANK)/llc_bank_final.def $(QUAD_ECO)/abstract/llc_quad.lef FORCE
	$(call stamp,$@,$(addprefix $(BANK_RESULTS)/,$(BANK_ECO_FILES)) $(QUAD_ECO)/abstract/llc_quad_slow.lib \
	  $(QUAD_ECO)/abstract/llc_quad_fast.lib $(QUAD_ECO)/abstract/llc_quad.lef flow/llc_bank/final_report.tcl,)

$(BANK_ECO)/llc_bank_final.def: $(BANK_ECO)/views.sum
	@mkdir -p $(BANK_ECO_RESULTS)
	cp $(addprefix $(BANK_RESULTS)/,$(BANK_ECO_FILES)) $(BANK_ECO_RESULTS)/
	rm -f $(BANK_ECO_REPORTS)/final_summary.rpt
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
