# ============================================================================
# handoff.mk    hand-off views of dundeen_cbc for the chip
# ============================================================================

# The views are built from the final database in HANDOFF_FINAL into
# HANDOFF_OUT. make handoff-commit copies the abstract, the timing models and
# the SDC into handoff/, where the sign-off compares them with fresh ones.
HANDOFF_FINAL   ?= $(FLOW_OUT)/final
HANDOFF_OUT     ?= $(FLOW_OUT)/handoff
HANDOFF_DB      := $(HANDOFF_FINAL)/$(FLOW_TOP).odb
HANDOFF_DIR     := handoff
HANDOFF_MODES   := func mbist shift
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-commit check-timing-model check-timing-model-fault

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The flow loads SS and FF only. TT comes from the same kit folder.
FLOW_LIBS_TT := $(call kit_libs,TT)

# One corner a session, with the macros' single typical view
handoff_libs = $(FLOW_LIBS_$(1)) $(FLOW_MACRO_LIBS)
HANDOFF_BUFFER_LIB = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_SPEF     = $(HANDOFF_OUT)/$(FLOW_TOP)_$(1).spef
HANDOFF_LEF     := $(HANDOFF_OUT)/$(FLOW_TOP).lef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(FLOW_TOP)_$(corner).lib)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(FLOW_TOP)_$(mode).sdc)
HANDOFF_NETLIST := $(HANDOFF_OUT)/$(FLOW_TOP).v $(HANDOFF_OUT)/$(FLOW_TOP)_physical.v
HANDOFF_VIEWS   := $(HANDOFF_NETLIST) $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner)))

handoff: $(HANDOFF_OUT)/$(FLOW_TOP).gds $(HANDOFF_LEF) $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

$(HANDOFF_OUT)/$(FLOW_TOP).gds: $(HANDOFF_FINAL)/$(FLOW_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS) &: flow/handoff_views.tcl $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_OUT)
	$(call logged,$(HANDOFF_OUT)/views.log,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(OPENROAD) flow/handoff_views.tcl)

$(HANDOFF_LEF): flow/handoff_abstract.tcl $(HANDOFF_DB)
	@mkdir -p $(@D)
	$(call logged,$(HANDOFF_OUT)/abstract.log,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(OPENROAD) flow/handoff_abstract.tcl)

# ----------------------------------------------------------------------------
# SDC by mode
# ----------------------------------------------------------------------------

# The port budgets count from the clock arrival at a reference register, which
# the constraints measure with the sign-off helper. Each mode and corner is
# measured from a copy that differs only in the clock ports' drivers, and the
# hand-off SDC gets the arrivals as numbers.
$(HANDOFF_OUT)/measure/%.sdc: constraints/%.sdc flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff_sdc.tcl measure $< $@

# The session of func also writes the flat port slacks of its corner, which
# the timing model must reproduce.
handoff_slacks = $(if $(filter func,$(1)),$(HANDOFF_OUT)/check/flat_$(2).txt)

define handoff_measure
$(HANDOFF_OUT)/measure/$(1)_$(2).txt $(call handoff_slacks,$(1),$(2)) &: \
    flow/handoff_measure.tcl flow/handoff_load.tcl flow/handoff_slacks.tcl $(HANDOFF_OUT)/measure/$(1).sdc \
    $(HANDOFF_DB) $(call HANDOFF_SPEF,$(2)) $(call handoff_libs,$(2))
	@mkdir -p $(HANDOFF_OUT)/check
	$$(call logged,$(HANDOFF_OUT)/measure/$(1)_$(2).log,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS='$(call handoff_libs,$(2))' HANDOFF_SPEF=$(call HANDOFF_SPEF,$(2)) \
	  HANDOFF_SDC=$(HANDOFF_OUT)/measure/$(1).sdc HANDOFF_ARRIVAL=$(HANDOFF_OUT)/measure/$(1)_$(2).txt \
	  $(if $(call handoff_slacks,$(1),$(2)),HANDOFF_SLACKS=$(call handoff_slacks,$(1),$(2))) \
	  $(OPENROAD) flow/handoff_measure.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_measure,$(mode),$(corner)))))

$(HANDOFF_OUT)/$(FLOW_TOP)_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl \
                                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/measure/%_$(corner).txt)
	tclsh flow/handoff_sdc.tcl final $< $@ $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/measure/$*_$(corner).txt)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The arcs of each port come from the flat analysis under the hand-off SDC of
# func, derates included, so the chip times the model without a derate.
# flow/handoff_model.py writes the Liberty and takes out the input driver's
# delay as the chip computes it.
HANDOFF_ARCS = $(HANDOFF_OUT)/model/arcs_$(1).txt

define handoff_model
$(call HANDOFF_ARCS,$(1)): flow/handoff_model.tcl flow/handoff_load.tcl flow/handoff_slacks.tcl \
                           $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc $(HANDOFF_DB) $(call HANDOFF_SPEF,$(1)) \
                           $(call handoff_libs,$(1))
	@mkdir -p $$(@D)
	$$(call logged,$(HANDOFF_OUT)/model/arcs_$(1).log,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS='$(call handoff_libs,$(1))' HANDOFF_SPEF=$(call HANDOFF_SPEF,$(1)) \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc HANDOFF_ARCS=$$@ $(OPENROAD) flow/handoff_model.tcl)

$(HANDOFF_OUT)/$(FLOW_TOP)_$(1).lib: flow/handoff_model.py $(call HANDOFF_ARCS,$(1)) \
                                     $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc $(call HANDOFF_BUFFER_LIB,$(1))
	python3 flow/handoff_model.py $(1) $(call HANDOFF_ARCS,$(1)) $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc \
	  $(call HANDOFF_BUFFER_LIB,$(1)) $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

handoff-commit: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# The sign-off compares handoff/ with the views beside the final folder that
# it judges, so a sign-off run builds them first.
signoff: handoff

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# Each corner's model, timed in a wrapper with the hand-off budgets of func,
# against the flat port slacks of the final database at that corner
check-timing-model: $(HANDOFF_LIBS) $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/check/flat_$(corner).txt $(call HANDOFF_BUFFER_LIB,$(corner)))
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_timing_model.py $$corner $(HANDOFF_OUT)/$(FLOW_TOP)_$$corner.lib \
	    $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc $(HANDOFF_OUT)/check/flat_$$corner.txt $(HANDOFF_OUT)/check \
	    $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$${corner}_nldm_220122.lib || status=1; \
	done; exit $$status

# The same check on a copy of the SS model with one output arc made 2 ps
# slower (tests/cases/timing_model_slow_arc.awk). It must fail at that port.
check-timing-model-fault: $(HANDOFF_OUT)/$(FLOW_TOP)_SS.lib $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc \
                          $(HANDOFF_OUT)/check/flat_SS.txt $(call HANDOFF_BUFFER_LIB,SS) \
                          tests/cases/timing_model_slow_arc.awk
	rm -rf $(HANDOFF_OUT)/fault
	mkdir -p $(HANDOFF_OUT)/fault
	awk -f tests/cases/timing_model_slow_arc.awk $< > $(HANDOFF_OUT)/fault/$(FLOW_TOP)_SS.lib
	! cmp -s $< $(HANDOFF_OUT)/fault/$(FLOW_TOP)_SS.lib
	! python3 scripts/check_timing_model.py SS $(HANDOFF_OUT)/fault/$(FLOW_TOP)_SS.lib \
	    $(HANDOFF_OUT)/$(FLOW_TOP)_func.sdc $(HANDOFF_OUT)/check/flat_SS.txt $(HANDOFF_OUT)/fault \
	    $(call HANDOFF_BUFFER_LIB,SS)
	grep "^  req0_ready setup: model" $(HANDOFF_OUT)/fault/problems_SS.txt
