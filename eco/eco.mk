# Late change in the quadrant: the frozen sources stay as they are, and every
# patch in eco/ is applied to a copy of rtl/, model/ and tb/ under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.sum

$(ECO_SRC)/patches.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find rtl model tb -type f | sort),)

$(ECO_SRC)/applied.sum: $(ECO_SRC)/patches.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	cp $< $@

# bench case of the change
# eco_merge passes on the patched copy. On the frozen sources it is an expected
# miss, because the frozen merge writes the flipped bit back as data.
ECO_SIM := build/eco/sim
ECO_BENCH_FILES := $(BANK_SIM_RTL) model/llc_ref_pkg.sv tb/llc_bank_env_pkg.sv \
  $(filter-out tb/llc_bank_env_pkg.sv,$(sort $(wildcard tb/*.sv)))
ECO_MISS_ROOT := .
ECO_MISS := ^ERROR at cycle [0-9]+: eco_merge: quadrant [0-3] way [0-9]+ word [0-7] read [12] returns

.PHONY: eco-bench eco-frozen-miss

eco-bench: $(ECO_SRC)/applied.sum
	@mkdir -p $(ECO_SIM)
	@$(call simulate,llc_bank_tb,$(addprefix $(ECO_SRC)/,$(ECO_BENCH_FILES)) $(SIM_MODELS) +test=eco_merge,$(ECO_SIM)/eco_merge.log); \
	$(call verdict,BENCH,$(ECO_SIM)/eco_merge.log)

# ECO_MISS_ROOT=build/eco/src runs the patched copy instead, on which this target must fail
eco-frozen-miss:
	@mkdir -p $(ECO_SIM)
	@$(call simulate,llc_bank_tb,$(addprefix $(ECO_MISS_ROOT)/,$(ECO_BENCH_FILES)) $(SIM_MODELS) +test=eco_merge,$(ECO_SIM)/frozen_eco_merge.log); \
	status=$$?; log=$(ECO_SIM)/frozen_eco_merge.log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; echo "ECO MISS FAIL: the simulator ended with status $$status, see $$log"; exit 1; fi; \
	grep -E '^(ERROR|BENCH)' $$log; \
	tail -n 1 $$log | grep -q '^BENCH FAIL: [0-9]* errors in test eco_merge$$' \
	  || { echo "ECO MISS FAIL: eco_merge does not end in BENCH FAIL"; exit 1; }; \
	if grep '^ERROR' $$log | grep -qvE '$(ECO_MISS)'; then echo "ECO MISS FAIL: errors other than the data check of the merged word"; exit 1; fi; \
	for quadrant in 0 1 2 3; do \
	  grep -qE "eco_merge: quadrant $$quadrant .* returns" $$log || { echo "ECO MISS FAIL: no data miss in quadrant $$quadrant"; exit 1; }; \
	done; \
	echo "ECO MISS PASS: eco_merge misses on the frozen sources in all four quadrants"
