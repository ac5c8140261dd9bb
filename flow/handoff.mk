# views for chip integration
HANDOFF := build/handoff
HANDOFF_CORES := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := llc_quad llc_tag llc_bank

# Each level names its design, its flow's folder and its final GDS. A level
# whose partition views the top already reads takes those (VIEWS), and the
# others get a LEF and Liberty written here from their final database.
HANDOFF_DESIGN_llc_quad := llc_quad
HANDOFF_WORK_llc_quad := $(QUAD)
HANDOFF_GDS_llc_quad := $(QUAD)/llc_quad_final.gds
HANDOFF_VIEWS_llc_quad := $(QUAD_ABSTRACT)

HANDOFF_DESIGN_llc_tag := llc_tag
HANDOFF_WORK_llc_tag := $(TAG)
HANDOFF_GDS_llc_tag := $(TAG)/llc_tag_final.gds
HANDOFF_VIEWS_llc_tag := $(TAG)/views

HANDOFF_DESIGN_llc_bank := llc_bank
HANDOFF_WORK_llc_bank := $(BANK)
HANDOFF_GDS_llc_bank := $(BANK)/llc_bank_final.gds
HANDOFF_VIEWS_llc_bank :=
HANDOFF_LIBS_llc_bank := $(BANK_TAG_SLOW) $(BANK_TAG_FAST) $(BANK_QUAD_SLOW) $(BANK_QUAD_FAST) \
  $(BANK_TAG_SLOW:_slow.lib=_typical.lib) $(BANK_QUAD_SLOW:_slow.lib=_typical.lib)
HANDOFF_TYPICAL_llc_bank := '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $(BANK_TAG_SLOW:_slow.lib=_typical.lib) \
  $(BANK_QUAD_SLOW:_slow.lib=_typical.lib)'

# The quadrant after its late change hands over the views that the bank on
# it reads, and that bank's own Liberty sessions read them too.
HANDOFF_DESIGN_llc_quad_eco := llc_quad
HANDOFF_WORK_llc_quad_eco := build/llc_quad_eco
HANDOFF_GDS_llc_quad_eco := build/llc_quad_eco/llc_quad_final.gds
HANDOFF_VIEWS_llc_quad_eco := build/llc_quad_eco/abstract

HANDOFF_DESIGN_llc_bank_eco := llc_bank
HANDOFF_WORK_llc_bank_eco := build/llc_bank_eco
HANDOFF_GDS_llc_bank_eco := build/llc_bank_eco/llc_bank_final.gds
HANDOFF_VIEWS_llc_bank_eco :=
HANDOFF_ARGS_llc_bank_eco = $(BANK_ECO_VIEWS)
HANDOFF_LIBS_llc_bank_eco := $(BANK_TAG_SLOW) $(BANK_TAG_FAST) $(BANK_TAG_SLOW:_slow.lib=_typical.lib) \
  $(foreach corner,slow typical fast,build/llc_quad_eco/abstract/llc_quad_$(corner).lib)
HANDOFF_TYPICAL_llc_bank_eco := '$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $(BANK_TAG_SLOW:_slow.lib=_typical.lib) \
  build/llc_quad_eco/abstract/llc_quad_typical.lib'
HANDOFF_ECO_LEVELS := llc_quad_eco llc_bank_eco

.PHONY: handoff handoff-eco handoff-check-test

# The top's flow reads the partitions' views and GDS, so they come first.
handoff:
	$(MAKE) --no-print-directory quad-gds quad-abstract tag-gds tag-abstract
	$(MAKE) --no-print-directory bank-gds
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

# The changed quadrant's stage starts from the frozen quadrant's database and
# the top's from the frozen top's, so their flows come first.
handoff-eco:
	$(MAKE) --no-print-directory quad-gds quad-abstract tag-gds tag-abstract
	$(MAKE) --no-print-directory bank-gds
	$(MAKE) --no-print-directory quad-eco-gds quad-eco-abstract
	$(MAKE) --no-print-directory bank-eco-gds
	$(MAKE) --no-print-directory $(foreach level,$(HANDOFF_ECO_LEVELS),handoff-$(level))

# $(call handoff_flow,LEVEL): the level's flow, on its own folder and with pinned threads
handoff_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(HANDOFF_DESIGN_$(1))/config.mk WORK_HOME=$(HANDOFF_WORK_$(1)) NUM_CORES=$(HANDOFF_CORES) $(HANDOFF_ARGS_$(1))

# $(call handoff_level,LEVEL)
define handoff_level
HANDOFF_DB_$(1) := $$(HANDOFF_WORK_$(1))/results/asap7/$$(HANDOFF_DESIGN_$(1))/base/6_final.odb
HANDOFF_OUT_$(1) := $(HANDOFF)/$(1)
HANDOFF_LOGS_$(1) := $(HANDOFF)/work/$(1)
HANDOFF_NAME_$(1) := $$(HANDOFF_OUT_$(1))/$$(HANDOFF_DESIGN_$(1))
HANDOFF_SDC_$(1) := $$(foreach mode,$(HANDOFF_MODES),constraints/$$(HANDOFF_DESIGN_$(1))_$$(mode).sdc)

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_NAME_$(1)).gds $$(HANDOFF_NAME_$(1)).v $$(HANDOFF_NAME_$(1)).lef $$(foreach mode,$(HANDOFF_MODES),$$(HANDOFF_NAME_$(1))_$$(mode).sdc)
	python3 flow/handoff/check_views.py $$(HANDOFF_OUT_$(1)) $$(HANDOFF_DESIGN_$(1)) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) $$(if $$(HANDOFF_VIEWS_$(1)),,--inside) > $$(HANDOFF_LOGS_$(1))/check.txt || { cat $$(HANDOFF_LOGS_$(1))/check.txt; exit 1; }
	@cat $$(HANDOFF_LOGS_$(1))/check.txt

# The level's own outputs enter by content alone, so that a view here never
# starts the level's flow: make handoff runs the flows first.
$$(HANDOFF_LOGS_$(1))/gds.sum: FORCE
	@test -s $$(HANDOFF_GDS_$(1)) || { echo "no $$(HANDOFF_GDS_$(1))"; exit 1; }
	$$(call stamp,$$@,$$(HANDOFF_GDS_$(1)),)

$$(HANDOFF_NAME_$(1)).gds: $$(HANDOFF_LOGS_$(1))/gds.sum
	@mkdir -p $$(@D)
	cp $$(HANDOFF_GDS_$(1)) $$@

# The kit's extraction rules hold one process corner, so the three corners'
# SPEF files are one extraction under three names.
$$(HANDOFF_LOGS_$(1))/netlist.sum: FORCE
	@test -s $$(HANDOFF_DB_$(1)) || { echo "no $$(HANDOFF_DB_$(1))"; exit 1; }
	$$(call stamp,$$@,$$(HANDOFF_DB_$(1)) flow/handoff/netlist.tcl,)

$$(HANDOFF_NAME_$(1)).v: $$(HANDOFF_LOGS_$(1))/netlist.sum
	@mkdir -p $$(@D)
	rm -f $$(HANDOFF_NAME_$(1)).spef $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_NAME_$(1))_$$(corner).spef)
	$$(call handoff_flow,$(1)) run RUN_SCRIPT=flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_DIR=$$(HANDOFF_OUT_$(1)) > $$(HANDOFF_LOGS_$(1))/netlist.log 2>&1 \
	  || { tail -20 $$(HANDOFF_LOGS_$(1))/netlist.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do ln -f $$(HANDOFF_NAME_$(1)).spef $$(HANDOFF_NAME_$(1))_$$$$corner.spef || exit 1; done
	rm $$(HANDOFF_NAME_$(1)).spef

# each mode's constraints with the budgets' reference register chosen on this layout
$$(HANDOFF_LOGS_$(1))/sdc.sum: $$(HANDOFF_LOGS_$(1))/netlist.sum FORCE
	$$(call stamp,$$@,$$< $$(HANDOFF_SDC_$(1)) flow/handoff/sdc.tcl,)

$$(HANDOFF_NAME_$(1))_%.sdc: $$(HANDOFF_LOGS_$(1))/sdc.sum $$(HANDOFF_NAME_$(1)).v
	$$(call handoff_flow,$(1)) run RUN_SCRIPT=flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$* \
	  HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$$(HANDOFF_NAME_$(1))_slow.spef HANDOFF_SDC=constraints/$$(HANDOFF_DESIGN_$(1))_$$*.sdc \
	  HANDOFF_OUT=$$@ > $$(HANDOFF_LOGS_$(1))/sdc_$$*.log 2>&1 || { tail -20 $$(HANDOFF_LOGS_$(1))/sdc_$$*.log; exit 1; }

ifneq ($$(HANDOFF_VIEWS_$(1)),)
# the partition views that the top reads, as their own rule wrote them
HANDOFF_VIEW_FILES_$(1) := $$(HANDOFF_VIEWS_$(1))/$$(HANDOFF_DESIGN_$(1)).lef \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_VIEWS_$(1))/$$(HANDOFF_DESIGN_$(1))_$$(corner).lib)
$$(HANDOFF_LOGS_$(1))/views.sum: FORCE
	@for view in $$(HANDOFF_VIEW_FILES_$(1)); do test -s $$$$view || { echo "no $$$$view"; exit 1; }; done
	$$(call stamp,$$@,$$(HANDOFF_VIEW_FILES_$(1)),)

$$(HANDOFF_NAME_$(1)).lef: $$(HANDOFF_LOGS_$(1))/views.sum
	@mkdir -p $$(@D)
	cp $$(HANDOFF_VIEWS_$(1))/$$(HANDOFF_DESIGN_$(1)).lef $$@
	for corner in $(HANDOFF_CORNERS); do \
	  cp $$(HANDOFF_VIEWS_$(1))/$$(HANDOFF_DESIGN_$(1))_$$$$corner.lib $$(HANDOFF_NAME_$(1))_$$$$corner.lib || exit 1; \
	done
else
# one corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output; the LEF comes from the slow session
$$(HANDOFF_LOGS_$(1))/views.sum: $$(HANDOFF_LOGS_$(1))/netlist.sum FORCE
	$$(call stamp,$$@,$$< constraints/$$(HANDOFF_DESIGN_$(1))_func.sdc flow/handoff/liberty.tcl flow/handoff/lef.tcl $$(HANDOFF_LIBS_$(1)),)

$$(HANDOFF_NAME_$(1)).lef: $$(HANDOFF_LOGS_$(1))/views.sum $$(HANDOFF_NAME_$(1)).v
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call handoff_flow,$(1)) run RUN_SCRIPT=flow/handoff/liberty.tcl RUN_LOG_NAME_STEM=handoff_$$$$corner \
	    CORNERS=$$$$corner TYPICAL_LIB_FILES=$$(HANDOFF_TYPICAL_$(1)) HANDOFF_DB=$$(HANDOFF_DB_$(1)) HANDOFF_DIR=$$(HANDOFF_OUT_$(1)) \
	    HANDOFF_WORK=$$(HANDOFF_LOGS_$(1)) HANDOFF_SPEF=$$(HANDOFF_NAME_$(1))_$$$$corner.spef \
	    HANDOFF_SDC=constraints/$$(HANDOFF_DESIGN_$(1))_func.sdc > $$(HANDOFF_LOGS_$(1))/liberty_$$$$corner.log 2>&1 \
	    || { tail -20 $$(HANDOFF_LOGS_$(1))/liberty_$$$$corner.log; exit 1; }; \
	done
endif
endef

$(foreach level,$(HANDOFF_LEVELS) $(HANDOFF_ECO_LEVELS),$(eval $(call handoff_level,$(level))))

# the view check must fail on damaged copies of the quadrant's views
handoff-check-test: handoff-llc_quad
	bash flow/handoff/check_test.sh $(HANDOFF_OUT_llc_quad) llc_quad $(HANDOFF)/work/broken
