# continuous integration: the README's test command is `make ci`
CI_OUT := build/signoff
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: ci ci-own ci-function ci-function-bank ci-function-levels ci-flow ci-quad ci-tag ci-bank \
  ci-quad-xcheck ci-tag-xcheck supply-test

# The top's function run is the longest job of CI and starts first, then the
# flows, and the levels' bench runs take the next free job.
ci: ci-own ci-function-bank ci-flow ci-function
	@echo "ci: every step passed"

# own checks, each seen to fail on its bad inputs
ci-own: flat-test
	bash scripts/test_checks.sh
	python3 scripts/design_json.py --check
	for doc in README.rst doc/*.rst runs/*.rst tb/README.rst tools/README.rst model/murphi/README.rst; do \
	  python3 -m docutils --halt=2 --report=2 $$doc /dev/null || exit 1; \
	done

# lock, design and bench at every level and on the late change, mutants and coverage at the top
ci-function: ci-function-bank ci-function-levels

ci-function-bank:
	signoff run signoff/llc_bank.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/llc_bank.ci

# the change's designs read the patched copy of the sources
ci-function-levels: eco-src
	signoff run signoff/llc_quad.toml --only lock,design,bench --out $(CI_OUT)/llc_quad.ci
	signoff run signoff/llc_tag.toml --only lock,design,bench --out $(CI_OUT)/llc_tag.ci
	signoff run signoff/llc_quad_eco.toml --only lock,design,bench --out $(CI_OUT)/llc_quad_eco.ci
	signoff run signoff/llc_bank_eco.toml --only lock,design,bench --out $(CI_OUT)/llc_bank_eco.ci

ci-flow: ci-quad-xcheck ci-tag-xcheck ci-quad ci-tag ci-bank

# The x checks read the synthesized netlists, so each follows its level's
# synthesis and runs beside the layout.
ci-quad-xcheck: $(QUAD)/synth/llc_quad.v $(SIM_CELLS)
	$(MAKE) --no-print-directory quad-xcheck

ci-tag-xcheck: $(TAG)/synth/llc_tag.v $(SIM_CELLS)
	$(MAKE) --no-print-directory tag-xcheck

# $(call supply_check,FLOW,REPORTS,LEVEL): supply pins and grids of the finished database
define supply_check
	$(1) run RUN_SCRIPT=flow/common/supply_check.tcl RUN_LOG_NAME_STEM=supply_check SUPPLY_DB=6_final.odb \
	  > build/$(3)/supply_check.log 2>&1 || { tail -5 build/$(3)/supply_check.log; exit 1; }
	@cat $(2)/supply_check.rpt
endef

# $(call ci_level,LEVEL,PLACED DEF,LEFS,GATE INPUTS,FINAL DEF): early sign-off on the placement,
# then the frozen floorplan targets, the gate and the threshold mix on the last DEF, whose
# utilization counts the hold buffers as the targets do
define ci_level
	signoff run signoff/$(1).toml --early $(2) --out $(CI_OUT)/$(1).early
	python3 scripts/check_floorplan.py $(1) --def $(5) --lef $(KIT_LEFS) $(3) --config flow/$(1)/config.mk --frozen \
	  > build/$(1)/floorplan_check.txt || { cat build/$(1)/floorplan_check.txt; true; }
	@cat build/$(1)/floorplan_check.txt
	python3 scripts/ci_gate.py $(1) $(4) --floorplan build/$(1)/floorplan_check.txt --pending signoff/pending
	python3 scripts/vt_mix.py $(5)
endef

# the supply check must see a damaged copy of the routed quadrant fail
supply-test: $(QUAD)/llc_quad_final.def
	@mkdir -p build/supply_test/results build/supply_test/reports
	BREAK_DB=$(QUAD_RESULTS)/6_final.odb BREAK_OUT=build/supply_test/results/broken.odb \
	  $(OPENROAD_EXE) -exit -no_init tests/supply/break.tcl > build/supply_test/break.log 2>&1
	rm -f build/supply_test/reports/supply_check.rpt
	RESULTS_DIR=build/supply_test/results REPORTS_DIR=build/supply_test/reports SUPPLY_DB=broken.odb \
	  $(OPENROAD_EXE) -exit -no_init flow/common/supply_check.tcl > build/supply_test/check.log 2>&1
	@cat build/supply_test/reports/supply_check.rpt
	grep -q '^supply pins unconnected 1$$' build/supply_test/reports/supply_check.rpt
	grep -q '^supply grid VSS broken$$' build/supply_test/reports/supply_check.rpt
	grep -q '^supply grid VDD connected$$' build/supply_test/reports/supply_check.rpt

# The sign-off command's slack check on a routed partition, which then judges
# its setup and hold in the gate: the flow's own timer can read a few ps
# apart from sign-off's (tag t11: -0.9 ps in the flow, +2.2 ps in sign-off).
# The run empties its folder first, so a run that ends without a report
# leaves none, and the gate fails on it.
define ci_slack
	signoff run signoff/$(1).toml --only slack --out $(CI_OUT)/$(1).slack || true
endef

# The checks follow the route, since the scan check reads the placed database,
# and the simulation cells are made once for both partitions.
ci-quad: quad-route $(SIM_CELLS)
	$(MAKE) --no-print-directory quad-final-report quad-scan quad-eq supply-test quad-gds
	$(call supply_check,$(QUAD_FLOW),$(QUAD_REPORTS),llc_quad)
	cat $(QUAD_REPORTS)/final_summary.rpt $(QUAD_REPORTS)/supply_check.rpt > $(QUAD)/ci_summary.rpt
	$(call ci_slack,llc_quad)
	$(call ci_level,llc_quad,$(QUAD)/llc_quad_place.def,$(QUAD_LEFS),--summary $(QUAD)/ci_summary.rpt \
	  --signoff $(CI_OUT)/llc_quad.slack/report.json,$(QUAD)/llc_quad_final.def)

ci-tag: tag-route $(SIM_CELLS)
	$(MAKE) --no-print-directory tag-final-report tag-scan tag-eq tag-gds
	$(call supply_check,$(TAG_FLOW),$(TAG_REPORTS),llc_tag)
	cat $(TAG_REPORTS)/final_summary.rpt $(TAG_REPORTS)/supply_check.rpt > $(TAG)/ci_summary.rpt
	$(call ci_slack,llc_tag)
	$(call ci_level,llc_tag,$(TAG)/llc_tag_place.def,$(TAG_LEFS),--summary $(TAG)/ci_summary.rpt \
	  --signoff $(CI_OUT)/llc_tag.slack/report.json,$(TAG)/llc_tag_final.def)

# The top reads the partitions' views and GDS, so it follows their flows.
# The flow's final DEF leaves out the routing obstructions, which the stock
# final report deletes before writing it, so the floorplan targets, the
# reserved M7 tracks among them, are held on a DEF of the final database.
# Its synthesis reads the views too, and its x check follows it. Its scan
# shift runs the 48 chains through the partitions' placed netlists.
ci-bank: ci-quad ci-tag
	$(MAKE) --no-print-directory quad-abstract tag-abstract
	$(MAKE) --no-print-directory bank-synth
	$(MAKE) --no-print-directory bank-xcheck bank-eco
	$(MAKE) --no-print-directory bank-final-report bank-eq bank-scan
	$(call supply_check,$(BANK_FLOW),$(BANK_REPORTS),llc_bank)
	cat $(BANK_REPORTS)/final_summary.rpt $(BANK_REPORTS)/supply_check.rpt > $(BANK)/ci_summary.rpt
	$(call write_def,$(BANK_RESULTS)/6_final.odb,$(BANK)/llc_bank_final_db.def)
	$(call ci_level,llc_bank,$(BANK)/llc_bank_place.def,$(BANK_LEFS),--summary $(BANK)/ci_summary.rpt,$(BANK)/llc_bank_final_db.def)

# Every level from a clean checkout to GDS, ECO stages included, then the x
# check of each level's synthesized netlist, the scan shift through each
# level's chains, the sign-off command at each
# level with its record, and flat timing on its data; then the same for the
# quadrant's late change and the bank on it. It runs outside CI. The flows
# come first, in one make with the partitions side by side, and the x and
# scan checks after them; then the sign-off runs, two at a time, each level once the runs
# of the levels below it have ended (the top's check 'levels' reads them). Memory
# sets the order: three partition runs side by side with a layout run had a
# routing check killed by the kernel, and a top's whole run needs most of the
# machine's 47 GB, so at most two partition runs overlap and each top runs
# alone. A level whose run, x check or scan check fails or stops does not stop the others:
# its name goes into $(SIGNOFF_OUT)/failed, and the target fails at the end.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 2
SIGNOFF_RUNS := llc_quad llc_tag llc_bank llc_quad_eco llc_bank_eco
SIGNOFF_XCHECKS := quad-xcheck tag-xcheck bank-xcheck quad-eco-xcheck bank-eco-xcheck
SIGNOFF_SCANS := quad-scan tag-scan bank-scan quad-eco-scan bank-eco-scan
.PHONY: signoff signoff-flows signoff-runs $(foreach level,$(SIGNOFF_RUNS),signoff-$(level)) signoff-flat signoff-flat-eco \
  signoff-xcheck $(addprefix signoff-,$(SIGNOFF_XCHECKS)) signoff-scan $(addprefix signoff-,$(SIGNOFF_SCANS))
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/failed
	$(MAKE) --no-print-directory -j2 quad-gds quad-abstract tag-gds tag-abstract
	$(MAKE) --no-print-directory -j2 bank-gds quad-eco-gds quad-eco-abstract
	$(MAKE) --no-print-directory bank-eco-gds
	$(MAKE) --no-print-directory signoff-xcheck
	$(MAKE) --no-print-directory signoff-scan
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-runs
	@if [ -s $(SIGNOFF_OUT)/failed ]; then echo "signoff: failed or not ended: $$(tr '\n' ' ' < $(SIGNOFF_OUT)/failed)"; exit 1; fi
	@echo "signoff: every run ended; verdicts in $(SIGNOFF_OUT)/*/report.json"

signoff-runs: signoff-flat signoff-flat-eco

# x checks, after the flows have made every synthesized netlist
signoff-xcheck: $(addprefix signoff-,$(SIGNOFF_XCHECKS))
$(addprefix signoff-,$(SIGNOFF_XCHECKS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory $* > $(SIGNOFF_OUT)/$*.log 2>&1 || echo $* >> $(SIGNOFF_OUT)/failed
	@grep '^XCHECK' $(SIGNOFF_OUT)/$*.log || tail -5 $(SIGNOFF_OUT)/$*.log

# scan shift through every chain of each level, the released bank's included
signoff-scan: $(addprefix signoff-,$(SIGNOFF_SCANS))
$(addprefix signoff-,$(SIGNOFF_SCANS)): signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory $* > $(SIGNOFF_OUT)/$*.log 2>&1 || echo $* >> $(SIGNOFF_OUT)/failed
	@grep '^SCAN' $(SIGNOFF_OUT)/$*.log || tail -5 $(SIGNOFF_OUT)/$*.log

# $(call signoff_level,LEVEL)
define signoff_level
	signoff run signoff/$(1).toml --record --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1 \
	  || echo $(1) >> $(SIGNOFF_OUT)/failed
	@tail -1 $(SIGNOFF_OUT)/$(1).log
endef

signoff-llc_quad signoff-llc_tag:
	$(call signoff_level,$(patsubst signoff-%,%,$@))
signoff-llc_quad_eco: signoff-llc_quad
	$(call signoff_level,llc_quad_eco)
signoff-llc_bank: signoff-llc_quad signoff-llc_tag signoff-llc_quad_eco
	$(call signoff_level,llc_bank)
signoff-llc_bank_eco: signoff-llc_bank
	$(call signoff_level,llc_bank_eco)

# Each session runs even when another misses, so that every report is written.
signoff-flat: signoff-llc_bank
	$(MAKE) --no-print-directory --keep-going flat-timing FLAT_RUN=signoff FLAT_BANK_OUT=$(SIGNOFF_OUT)/llc_bank \
	  FLAT_TAG_OUT=$(SIGNOFF_OUT)/llc_tag FLAT_QUAD_OUT=$(SIGNOFF_OUT)/llc_quad || echo flat >> $(SIGNOFF_OUT)/failed
signoff-flat-eco: signoff-llc_bank_eco
	$(MAKE) --no-print-directory --keep-going flat-timing FLAT_RUN=signoff_eco FLAT_BANK_OUT=$(SIGNOFF_OUT)/llc_bank_eco \
	  FLAT_TAG_OUT=$(SIGNOFF_OUT)/llc_tag FLAT_QUAD_OUT=$(SIGNOFF_OUT)/llc_quad_eco || echo flat_eco >> $(SIGNOFF_OUT)/failed
