# continuous integration: the README's test command is `make ci`
CI_OUT := build/signoff
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: ci ci-own ci-function ci-flow ci-quad ci-tag ci-bank

ci: ci-own ci-function ci-flow
	@echo "ci: every step passed"

# own checks, each seen to fail on its bad inputs
ci-own:
	bash scripts/test_checks.sh
	python3 scripts/design_json.py --check
	for doc in README.rst doc/*.rst runs/*.rst tb/README.rst tools/README.rst model/murphi/README.rst; do \
	  python3 -m docutils --halt=2 --report=2 $$doc /dev/null || exit 1; \
	done

# lock, design and bench at every level, mutants at the top
ci-function:
	signoff run signoff/llc_bank.toml --only lock,design,bench,mutants --out $(CI_OUT)/llc_bank.ci
	signoff run signoff/llc_quad.toml --only lock,design,bench --out $(CI_OUT)/llc_quad.ci
	signoff run signoff/llc_tag.toml --only lock,design,bench --out $(CI_OUT)/llc_tag.ci

ci-flow: ci-quad ci-tag ci-bank

# $(call ci_level,LEVEL,DEF,LEFS,REPORT): early sign-off, floorplan targets, gate, threshold mix
define ci_level
	signoff run signoff/$(1).toml --early $(2) --out $(CI_OUT)/$(1).early
	python3 scripts/check_floorplan.py $(1) --def $(2) --lef $(KIT_LEFS) $(3) --config flow/$(1)/config.mk \
	  > build/$(1)/floorplan_check.txt || { cat build/$(1)/floorplan_check.txt; true; }
	@cat build/$(1)/floorplan_check.txt
	python3 scripts/ci_gate.py $(1) --timing $(4) --floorplan build/$(1)/floorplan_check.txt --pending signoff/pending
	python3 scripts/vt_mix.py $(2)
endef

ci-quad: quad-place quad-report quad-scan quad-eq
	$(call ci_level,llc_quad,$(QUAD)/llc_quad_place.def,$(QUAD_LEFS),$(QUAD_REPORTS)/place_summary.rpt)

ci-tag: tag-place tag-report tag-scan tag-eq
	$(call ci_level,llc_tag,$(TAG)/llc_tag_place.def,$(TAG_LEFS),$(TAG_REPORTS)/place_summary.rpt)

ci-bank: bank-place bank-report
	$(call ci_level,llc_bank,$(BANK)/llc_bank_place.def,$(BANK_LEFS),$(BANK_REPORTS)/place_summary.rpt)
