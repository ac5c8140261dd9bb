# flat timing of the bank
FLAT := build/flat
FLAT_NLDM := $(KIT)/lib/NLDM
FLAT_PARTITIONS := u_tag u_quad0 u_quad1 u_quad2 u_quad3
FLAT_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_CLOCKS ?= propagated
FLAT_PARASITICS ?= spef

# The data are the sign-off command's whole runs of the levels, named by
# their folders (make flat-timing FLAT_BANK_OUT=build/signoff/llc_bank.RUN
# and so on). With FLAT_DATA=placed they are the netlists and placement
# estimates of each level's latest flow database instead.
FLAT_DATA ?= signoff
FLAT_RUN ?= $(FLAT_DATA)
FLAT_DIR = $(FLAT)/$(FLAT_RUN)
FLAT_PLACED := $(FLAT)/placed
ifeq ($(FLAT_DATA),placed)
FLAT_BANK_OUT := $(FLAT_PLACED)/llc_bank
FLAT_TAG_OUT := $(FLAT_PLACED)/llc_tag
FLAT_QUAD_OUT := $(FLAT_PLACED)/llc_quad
FLAT_INPUTS := $(FLAT_BANK_OUT)/layout/final.v $(FLAT_TAG_OUT)/layout/final.v $(FLAT_QUAD_OUT)/layout/final.v
endif
flat_netlists = $(FLAT_QUAD_OUT)/layout/final.v $(FLAT_TAG_OUT)/layout/final.v $(FLAT_BANK_OUT)/layout/final.v
# $(call flat_spefs,CORNER): the top's first, then one for each of FLAT_PARTITIONS
flat_spefs = $(FLAT_BANK_OUT)/parasitics/$(1).spef $(FLAT_TAG_OUT)/parasitics/$(1).spef \
  $(foreach quad,0 1 2 3,$(FLAT_QUAD_OUT)/parasitics/$(1).spef)

# $(call flat_libs,CORNER): the kit's three thresholds at SS or FF, and the macros' views
flat_libs = $(foreach vt,RVT LVT SLVT,$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(FLAT_MACROS),$(FLAT_NLDM)/$(macro).lib)
FLAT_SEQ_LIBS := $(filter $(FLAT)/liberty/%,$(call flat_libs,SS) $(call flat_libs,FF))

# The sign-off command times with the condition on an integrated clock gate's
# clock arc taken out, since the timer can pass no clock edge through a gate
# whose enable is held high (scan_en in shift). The run-time copy of each
# sequential library does the same.
$(FLAT)/liberty/%.lib: $(FLAT_NLDM)/%.lib
	@mkdir -p $(dir $@)
	awk '/timing_type : combinational_fall;/ {print; fall = 1; next} \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {fall = 0; next} {fall = 0; print}' $< > $@

.PRECIOUS: $(FLAT)/liberty/%.lib $(FLAT_PLACED)/%/database.sum
.PHONY: flat-timing flat-budget flat-test
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt)
	$(call flat_verdict,$^ --sessions $(FLAT_SESSIONS))

$(FLAT_DIR)/inputs.sum: $(FLAT_INPUTS) FORCE
	@test -n "$(FLAT_BANK_OUT)" -a -n "$(FLAT_TAG_OUT)" -a -n "$(FLAT_QUAD_OUT)" || \
	  { echo "flat timing: name the levels' sign-off runs in FLAT_BANK_OUT, FLAT_TAG_OUT and FLAT_QUAD_OUT"; exit 1; }
	$(call stamp,$@,$(flat_netlists) $(if $(filter none,$(FLAT_PARASITICS)),,$(sort $(call flat_spefs,SS) $(call flat_spefs,FF))) \
	  constraints/llc_bank_func.sdc constraints/llc_bank_shift.sdc flow/common/flat_timing.tcl,$(FLAT_CLOCKS) $(FLAT_PARASITICS))

# verdict on negative setup or hold slack, against the pending rows
FLAT_PENDING ?= signoff/pending
flat_verdict = python3 scripts/flat_verdict.py $(1) --pending $(FLAT_PENDING)

# One session a mode and corner, since latencies and views mix with several
# corners loaded. A session that misses fails but keeps its report, which
# flat-budget reads, and flat-timing judges every report again on each call.
$(FLAT_DIR)/%.rpt: $(FLAT_DIR)/inputs.sum $(FLAT_SEQ_LIBS)
	FLAT_TOP=llc_bank FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_NETLISTS="$(flat_netlists)" \
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	FLAT_SDC=constraints/llc_bank_$(firstword $(subst _, ,$*)).sdc FLAT_LIBS="$(call flat_libs,$(lastword $(subst _, ,$*)))" \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_SPEFS="$(call flat_spefs,$(lastword $(subst _, ,$*)))" \
	FLAT_REPORT=$@.new $(OPENROAD_EXE) -exit -no_init -threads 4 flow/common/flat_timing.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	mv $@.new $@
	$(call flat_verdict,$@)

# the partitions' port delays for their function constraints, from the slow corner
flat-budget: $(FLAT_DIR)/func_SS.rpt
	python3 scripts/flat_budget.py $<

# Ahead of the sign-off runs: each level's netlist, and a placement estimate
# of its wires, from its latest flow database. The estimate serves both
# corners, since the kit gives one set of wire values.
flat_db = $(firstword $(wildcard $(foreach stage,6_final 5_1_grt 4_cts 3_6_place_repair_timing,build/$(1)/results/asap7/$(1)/base/$(stage).odb)))
$(FLAT_PLACED)/%/database.sum: FORCE
	@test -n "$(call flat_db,$*)" || { echo "flat timing: no placed database of $*"; exit 1; }
	$(call stamp,$@,$(call flat_db,$*),)

$(FLAT_PLACED)/%/layout/final.v: $(FLAT_PLACED)/%/database.sum flow/common/flat_timing.tcl
	@mkdir -p $(dir $@) $(FLAT_PLACED)/$*/parasitics
	FLAT_FROM_DB=$(call flat_db,$*) FLAT_NETLIST=$@ FLAT_ESTIMATE=$(FLAT_PLACED)/$*/parasitics/SS.spef \
	FLAT_LIBS="$(filter-out $(FLAT)/liberty/%,$(call flat_libs,SS))" FLAT_RC=$(KIT)/setRC.tcl \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/common/flat_timing.tcl > $(FLAT_PLACED)/$*/write.log 2>&1 \
	  || { tail -5 $(FLAT_PLACED)/$*/write.log; exit 1; }
	cp $(FLAT_PLACED)/$*/parasitics/SS.spef $(FLAT_PLACED)/$*/parasitics/FF.spef

flat-test:
	tests/flat/run.sh
