# tools of the flow
export OPENROAD_EXE := /usr/local/bin/laypnr
SYNTHESIS := gatesyn

# $(call synthesize,TOP,FILES,SDC,MACRO_LIBS,MACRO_LEFS,OUT)
define synthesize
	@mkdir -p $(6)
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_MACRO_LEFS="$(5)" \
	SYNTH_OUT=$(6) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; exit 1; }
endef

# Routed repair after the top's ECO stage, on the database that it kept
ECO_ROUTED_REPAIR := tools/eco_routed.tcl
# the same, with a setup margin, for the top on the changed quadrant
ECO_ROUTED_MARGIN_REPAIR := tools/eco_routed_margin.tcl
# With BANK_HOLD_MISSED_ONLY=1 the top's global-route stage and ECO mend hold
# only at the ends under the margin (trial b26).
BANK_HOLD_MISSED_ONLY ?= 0
ifeq ($(BANK_HOLD_MISSED_ONLY),1)
export BANK_HOLD_REPAIR := tools/hold_missed_only.tcl
endif
