# The top's global-route stage and ECO mend hold only at the ends under the
# margin: padding ends that already met it took 16,769 hold buffers at global
# route in b22 and 2,307 for 25 ends in b29's ECO (runs/bank-route.rst, b26).
BANK_HOLD_MISSED_ONLY ?= 1
include tools/flow.mk

NUM_CORES := 8
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7

# The partitions' views draw each supply strap as segments of the top's M6
# strap pitch, so that the top's drop analysis takes their current along the
# straps (scripts/segment_supply_pins.py).
SUPPLY_SEGMENT := 5.4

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

include flow/llc_quad/rules.mk flow/llc_tag/rules.mk flow/llc_bank/rules.mk
include flow/flat.mk
include flow/handoff.mk
include tools/eq.mk
include tests/rules.mk
include model/murphi/model.mk
include eco/eco.mk
include flow/llc_quad_eco/rules.mk flow/llc_bank_eco/rules.mk
include ci.mk
