include tools/sim.mk

# own checks: scan shift through every chain, known control outputs after reset
SIM := build/sim
SIM_CELLS := $(SIM)/asap7_cells.v
SIM_MODELS := model/cells/ICGx2_ASAP7_75t_R.v $(wildcard model/macros/*.v)
BANK_SIM_RTL := $(QUAD_RTL) $(filter-out $(QUAD_RTL),$(TAG_RTL)) $(filter-out $(QUAD_RTL) $(TAG_RTL),$(BANK_RTL))

.PHONY: quad-scan tag-scan bank-scan quad-xcheck tag-xcheck bank-xcheck quad-eco-xcheck bank-eco-xcheck

# The kit models the RVT cells only, so each threshold gets a renamed copy.
# Their primitives are taken once, and the clock gate is our own model.
$(SIM_CELLS): $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT)/verilog/stdcell/empty.v
	@mkdir -p $(SIM)
	@for vt in R L SL; do for file in $^; do \
	  awk -v vt=$$vt '/^primitive/ && vt != "R" {skip = 1} /^module ICGx2_ASAP7_75t_R[ (]/ {skip = 1} \
	    !skip {gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print} /^(endprimitive|endmodule)/ {skip = 0}' $$file; \
	done; done > $@

# placed and stitched netlists, written from each level's database
QUAD_PLACED_DB := $(QUAD_RESULTS)/3_place.odb
TAG_PLACED_DB := $(TAG_RESULTS)/3_place.odb
BANK_PLACED_DB := $(BANK_RESULTS)/3_place.odb
QUAD_PLACED_NETLIST := $(SIM)/llc_quad/llc_quad_place.v
TAG_PLACED_NETLIST := $(SIM)/llc_tag/llc_tag_place.v
BANK_PLACED_NETLIST := $(SIM)/llc_bank/llc_bank_place.v

$(QUAD_PLACED_DB) $(TAG_PLACED_DB) $(BANK_PLACED_DB):
	@echo "SCAN FAIL: no placed database $@ (run the level's place target)"; exit 1

$(SIM)/%_place.v: tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$(filter %.odb,$^) NETLIST_V=$@ $(OPENROAD_EXE) -exit -no_init -threads 4 $< > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
$(SIM)/llc_quad/llc_quad_place.v: $(QUAD_PLACED_DB)
$(SIM)/llc_tag/llc_tag_place.v: $(TAG_PLACED_DB)
$(SIM)/llc_bank/llc_bank_place.v: $(BANK_PLACED_DB)

# $(call verdict,WORD,LOG): passes on the simulator's exit 0 and the bench's PASS line only
verdict = status=$$?; grep -E '^(chain |[a-z_]+: |$(1) )' $(2); \
  if [ $$status -eq 124 ]; then echo "$(1) FAIL: time-out after $(SIM_TIMEOUT) s, see $(2)"; exit 1; fi; \
  if [ $$status -ne 0 ] || ! grep -q '^$(1) PASS' $(2); then \
    grep -q '$(1) FAIL' $(2) && grep -o '$(1) FAIL.*' $(2) || { tail -5 $(2); echo "$(1) FAIL: no verdict in $(2)"; }; \
    exit 1; fi

# SCAN_EDIT names a sed script that is applied to a copy of the top netlist, to
# see the check fail on a damaged chain.
# $(call scan_check,LEVEL,CHAINS,NETLIST,PARTITION NETLISTS)
define scan_check
	@mkdir -p $(SIM)/$(1)
	@netlist=$(3); \
	if [ -n "$(SCAN_EDIT)" ]; then sed -f $(SCAN_EDIT) $(3) > $(SIM)/$(1)/edited.v; netlist=$(SIM)/$(1)/edited.v; fi; \
	python3 scripts/scan_chains.py $$netlist $(4) --top $(1) --chains $(2) --table $(SIM)/$(1)/scan.chains \
	  > $(SIM)/$(1)/scan_trace.log; \
	traced=$$?; grep -v '^chain' $(SIM)/$(1)/scan_trace.log; \
	$(call simulate_gates,$(1)_scan,tests/scan/scan_shift.sv tests/scan/$(1)_scan.sv $$netlist $(4) $(SIM_CELLS) \
	  $(SIM_MODELS) +chains=$(SIM)/$(1)/scan.chains,$(SIM)/$(1)/scan.log); \
	$(call verdict,SCAN,$(SIM)/$(1)/scan.log); \
	[ $$traced -eq 0 ] || { echo "SCAN FAIL: $(1): chains broken in the netlist"; exit 1; }
endef

# chain counts as the flows stitch them
QUAD_SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS = //p' flow/llc_quad/place.mk)
TAG_SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS = //p' flow/llc_tag/place.mk)

quad-scan: $(QUAD_PLACED_NETLIST) $(SIM_CELLS)
	$(call scan_check,llc_quad,$(QUAD_SCAN_CHAINS),$(QUAD_PLACED_NETLIST),)

tag-scan: $(TAG_PLACED_NETLIST) $(SIM_CELLS)
	$(call scan_check,llc_tag,$(TAG_SCAN_CHAINS),$(TAG_PLACED_NETLIST),)

bank-scan: $(BANK_PLACED_NETLIST) $(TAG_PLACED_NETLIST) $(QUAD_PLACED_NETLIST) $(SIM_CELLS)
	$(call scan_check,llc_bank,48,$(BANK_PLACED_NETLIST),$(TAG_PLACED_NETLIST) $(QUAD_PLACED_NETLIST))

# XCHECK_CASE names extra sources, such as a bind that forces an output unknown.
# The synthesized netlists are not made here, since synthesis runs apart.
# $(call xcheck,LEVEL,RTL,NETLISTS[,FOLDER]), with the logs in $(SIM)/FOLDER (default LEVEL)
define xcheck
	@mkdir -p $(SIM)/$(or $(4),$(1))
	@echo "$(or $(4),$(1)), RTL:"; \
	( $(call simulate,$(1)_xcheck,tests/xcheck/xcheck_pkg.sv tests/xcheck/$(1)_xcheck.sv $(2) $(SIM_MODELS) \
	  $(XCHECK_CASE),$(SIM)/$(or $(4),$(1))/xcheck_rtl.log); $(call verdict,XCHECK,$(SIM)/$(or $(4),$(1))/xcheck_rtl.log) ); \
	rtl=$$?; \
	echo "$(or $(4),$(1)), synthesized netlist:"; \
	( for netlist in $(3); do \
	    [ -f $$netlist ] || { echo "XCHECK FAIL: no synthesized netlist $$netlist"; exit 1; }; \
	  done; \
	  $(call simulate_gates,$(1)_xcheck,tests/xcheck/xcheck_pkg.sv tests/xcheck/$(1)_xcheck.sv $(3) $(SIM_CELLS) \
	    $(SIM_MODELS) $(XCHECK_CASE),$(SIM)/$(or $(4),$(1))/xcheck_netlist.log); \
	  $(call verdict,XCHECK,$(SIM)/$(or $(4),$(1))/xcheck_netlist.log) ); \
	netlist=$$?; [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]
endef

quad-xcheck: $(SIM_CELLS)
	$(call xcheck,llc_quad,$(QUAD_RTL),$(QUAD)/synth/llc_quad.v)

tag-xcheck: $(SIM_CELLS)
	$(call xcheck,llc_tag,$(TAG_RTL),$(TAG)/synth/llc_tag.v)

bank-xcheck: $(SIM_CELLS)
	$(call xcheck,llc_bank,$(BANK_SIM_RTL),$(BANK)/synth/llc_bank.v $(TAG)/synth/llc_tag.v $(QUAD)/synth/llc_quad.v)

# the late change: the patched sources and the changed quadrant's netlist
quad-eco-xcheck: $(SIM_CELLS) eco-src
	$(call xcheck,llc_quad,$(QUAD_ECO_RTL),$(QUAD_ECO)/synth/llc_quad.v,llc_quad_eco)

bank-eco-xcheck: $(SIM_CELLS) eco-src
	$(call xcheck,llc_bank,$(addprefix $(ECO_SRC)/,$(BANK_SIM_RTL)),$(BANK)/synth/llc_bank.v $(TAG)/synth/llc_tag.v \
	  $(QUAD_ECO)/synth/llc_quad.v,llc_bank_eco)

# Invariants behind the mutant survivors, proved by k-induction. The live tasks must fail and
# the cover task must reach a committed operation, so that the assumptions leave the design running.
FORMAL := build/formal
.PHONY: formal-tag formal-bank formal-enable formal-fill

$(FORMAL):
	@mkdir -p $@

formal-tag formal-bank formal-enable formal-fill: formal-%: | $(FORMAL)
	@cd tests/formal && sby -f -j 1 --prefix ../../$(FORMAL)/$* $*.sby > ../../$(FORMAL)/$*.log 2>&1; \
	  status=$$?; grep -E 'DONE|summary: (successful|engine_0.*returned)' ../../$(FORMAL)/$*.log; \
	  [ $$status -eq 0 ] && echo "formal-$*: PASS" || { echo "formal-$*: FAIL, see $(FORMAL)/$*.log"; exit 1; }
