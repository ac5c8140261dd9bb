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
	@EQ_RTL="$(QUAD_ECO_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(QUAD_LIBS)" EQ_SOURCE=$(QUAD_ECO)/eco.sum \
	  tools/eq/check.sh llc_quad $(QUAD_ECO_EQ_ODB) $(QUAD_ECO)/synth/stages tools/eq/quad.yaml $(EQ)/llc_quad_eco

quad-eco-eq-mutant: quad-eco-eq
	@tools/eq/mutant.sh llc_quad $(EQ)/llc_quad_eco

# Survivors of the mutant draws that no run catches, each compared with the RTL at the level of its
# module, where every output counts in every cycle. The tag array's enable is checked with
# tools/eq/ram_port.v for its macros, because the change adds reads that only the macro pins show.
SURVIVOR := $(EQ)/survivor
TAG_EQ_MACROS := $(foreach macro,$(filter-out fakeram_256x128,$(TAG_MACROS)),$(KIT)/lib/NLDM/$(macro).lib)

.PHONY: survivor-eq survivor-fillbuf survivor-tag-enable survivor-tag-enable-seen survivor-tag-row-use survivor-wbbuf-addr survivor-tag-dirty survivor-bank-wsrc survivor-bank-live survivor-bank-live-deep survivor-eq-live
survivor-eq: survivor-fillbuf survivor-tag-enable survivor-tag-dirty survivor-bank-wsrc

survivor-fillbuf:
	@EQ_RTL="$(BANK_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(KIT)/lib/NLDM/fakeram7_64x256.lib" \
	  tools/eq/survivor.sh llc_fillbuf rtl/top/llc_fillbuf.sv "(schedule && complete_head == i[4:0])" \
	  "(schedule && 1'b0)" tools/eq/survivor.yaml $(SURVIVOR)/fillbuf

survivor-tag-enable:
	@EQ_RTL="$(TAG_RTL)" EQ_MODELS=tools/eq/ram_port.v EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_EQ_MACROS)" \
	  tools/eq/survivor.sh llc_tag rtl/tag/llc_tag_array.sv "macro_ce = row_read | row_write" \
	  "macro_ce = 1'b1 | row_write" tools/eq/survivor.yaml $(SURVIVOR)/tag_enable fakeram_256x128_port

# the same change with c_wb_addr shown only beside c_wb, since the top reads it only then (survivor-wbbuf-addr)
survivor-tag-enable-seen:
	@EQ_RTL="$(TAG_RTL)" EQ_MODELS="tools/eq/ram_port.v tools/eq/tag_seen.v" EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_EQ_MACROS)" \
	  tools/eq/survivor.sh llc_tag_seen rtl/tag/llc_tag_array.sv "macro_ce = row_read | row_write" \
	  "macro_ce = 1'b1 | row_write" tools/eq/survivor.yaml $(SURVIVOR)/tag_enable_seen fakeram_256x128_port

# The enable's change in three steps. With the array as a box, the row reaches the compare only for
# the operations that use it, and each of those read the macros in the cycle before (make formal-tag,
# task row_read). The writeback buffer, the only reader of c_wb_addr, takes it only beside c_wb.
survivor-tag-row-use:
	@EQ_RTL="$(TAG_RTL)" EQ_MODELS=tools/eq/tag_seen.v EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_LIBS)" \
	  tools/eq/survivor.sh llc_tag_seen rtl/tag/llc_tag.sv ".macro_row          (macro_row)," \
	  ".macro_row          (macro_row & {736{t1_valid & (t1_lookup & ~t1_error | t1_install | t1_scrub) | |t1_entry & ~t1_error}})," \
	  tools/eq/survivor_coupled.yaml $(SURVIVOR)/tag_row_use llc_tag_array

survivor-wbbuf-addr:
	@EQ_RTL="$(BANK_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(foreach macro,$(BANK_MACROS),$(KIT)/lib/NLDM/$(macro).lib)" \
	  tools/eq/survivor.sh llc_wbbuf rtl/top/llc_wbbuf.sv "new_addr <= alloc_addr;" \
	  "new_addr <= alloc ? alloc_addr : 46'd0;" tools/eq/survivor.yaml $(SURVIVOR)/wbbuf_addr

survivor-tag-dirty:
	@EQ_RTL="$(TAG_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_LIBS)" \
	  tools/eq/survivor.sh llc_tag rtl/tag/llc_tag_decide.sv "write_hit | copy_writeback | place | scrub | sweep" \
	  "1'b1 | sweep" tools/eq/survivor.yaml $(SURVIVOR)/tag_dirty

survivor-bank-wsrc:
	@EQ_RTL="$(sort $(BANK_RTL) $(TAG_RTL) $(QUAD_RTL))" \
	  EQ_LIBS="$(EQ_KIT_LIBS) $(foreach macro,$(sort $(BANK_MACROS) $(TAG_MACROS) $(QUAD_MACROS)),$(KIT)/lib/NLDM/$(macro).lib)" \
	  tools/eq/survivor.sh llc_bank rtl/top/llc_cmd_pipe.sv "wsrc_c8 = wsrc[8];" \
	  "wsrc_c8 = {1'b0, wsrc[8][0]};" tools/eq/survivor_top.yaml $(SURVIVOR)/bank_wsrc

# The bank's own check must fail on changes that the bench catches: the register block taking
# AXI requests during the sweep, found within the reset's first cycles, and THRESH never taking
# a write, which shows only after the sweep's 256 cycles.
BANK_EQ_RTL := $(sort $(BANK_RTL) $(TAG_RTL) $(QUAD_RTL))
BANK_EQ_LIBS := $(EQ_KIT_LIBS) $(foreach macro,$(sort $(BANK_MACROS) $(TAG_MACROS) $(QUAD_MACROS)),$(KIT)/lib/NLDM/$(macro).lib)

survivor-bank-live:
	@EQ_RTL="$(BANK_EQ_RTL)" EQ_LIBS="$(BANK_EQ_LIBS)" \
	  tools/eq/survivor.sh llc_bank rtl/top/llc_regs.sv "core_up <= ~sweep_busy;" \
	  "core_up <= 1'b1;" tools/eq/survivor_top.yaml $(SURVIVOR)/bank_live; \
	  test $$? = 1 && echo "survivor-bank-live: PASS (the live change was found)"

survivor-bank-live-deep:
	@EQ_RTL="$(BANK_EQ_RTL)" EQ_LIBS="$(BANK_EQ_LIBS)" \
	  tools/eq/survivor.sh llc_bank rtl/top/llc_regs.sv "threshold <= wdata[4:0];" \
	  "threshold <= 5'd0;" tools/eq/survivor_top.yaml $(SURVIVOR)/bank_live_deep; \
	  test $$? = 1 && echo "survivor-bank-live-deep: PASS (the live change was found)"

# the same proof must fail on a change that the bench catches (the install slot never loads its fill id)
survivor-eq-live:
	@EQ_RTL="$(TAG_RTL)" EQ_LIBS="$(EQ_KIT_LIBS) $(TAG_LIBS)" \
	  tools/eq/survivor.sh llc_tag rtl/tag/llc_tag_issue.sv "slot_fid <= inst_fid;" \
	  "slot_fid <= 5'd0;" tools/eq/survivor.yaml $(SURVIVOR)/live; \
	  test $$? = 1 && echo "survivor-eq-live: PASS (the live change was found)"
