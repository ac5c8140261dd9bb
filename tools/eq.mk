# equivalence of each level's last netlist with its RTL
EQ := build/eq
export EQ_THREADS := 4
EQ_KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach name,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(KIT)/lib/NLDM/asap7sc7p5t_$(name)))

# The newest database among the ends of placement, clock tree, global route,
# route and finish is taken, so that the check follows the flow as far as it
# has run.
EQ_ENDS := 6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_6_place_repair_timing.odb
latest_db = $(1)/$(firstword $(shell cd $(1) 2>/dev/null && ls -t $(EQ_ENDS) 2>/dev/null))
QUAD_EQ_ODB ?= $(call latest_db,$(QUAD_RESULTS))
TAG_EQ_ODB ?= $(call latest_db,$(TAG_RESULTS))
BANK_EQ_ODB ?= $(call latest_db,$(BANK_RESULTS))

.PHONY: quad-eq tag-eq bank-eq quad-eq-mutant tag-eq-mutant
quad-eq:
	@EQ_RTL="$(QUAD_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(QUAD_LIBS)" \
	  tools/eq/check.sh llc_quad $(QUAD_EQ_ODB) $(QUAD)/synth/stages tools/eq/quad.yaml $(EQ)/llc_quad

tag-eq:
	@EQ_RTL="$(TAG_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_LIBS)" \
	  tools/eq/check.sh llc_tag $(TAG_EQ_ODB) $(TAG)/synth/stages tools/eq/block.yaml $(EQ)/llc_tag

bank-eq:
	@EQ_RTL="$(BANK_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(BANK_LIBS)" \
	  tools/eq/check.sh llc_bank $(BANK_EQ_ODB) $(BANK)/synth/stages tools/eq/top.yaml $(EQ)/llc_bank

# the same check must find one changed gate
quad-eq-mutant: quad-eq
	@tools/eq/mutant.sh llc_quad $(EQ)/llc_quad

tag-eq-mutant: tag-eq
	@tools/eq/mutant.sh llc_tag $(EQ)/llc_tag

# the quadrant's late change: its database against the patched RTL
QUAD_ECO_EQ_ODB ?= $(QUAD_ECO_RESULTS)/6_final.odb
.PHONY: quad-eco-eq quad-eco-eq-mutant
quad-eco-eq:
	@EQ_RTL="$(QUAD_ECO_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(QUAD_LIBS)" \
	  tools/eq/check.sh llc_quad $(QUAD_ECO_EQ_ODB) $(QUAD_ECO)/synth/stages tools/eq/quad.yaml $(EQ)/llc_quad_eco

quad-eco-eq-mutant: quad-eco-eq
	@tools/eq/mutant.sh llc_quad $(EQ)/llc_quad_eco
