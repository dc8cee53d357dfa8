# ============================================================================
# Makefile    build targets of dundeen_cbc
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
FLOW_OUT    ?= build/flow

include flow/config.mk

# ============================================================================
# Design
# ============================================================================

design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(v) if isinstance(v, list) else v)')

FLOW_TOP      := $(call design_field,top)
FLOW_SOURCES  := $(call design_field,files)
FLOW_INCLUDES := $(call design_field,inc)

# ============================================================================
# Libraries
# ============================================================================

LIB_DIR := build/flow/lib
vt_tag   = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(FLOW_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
             AO_$(vt)_$(1)_nldm_211120.lib INVBUF_$(vt)_$(1)_nldm_220122.lib \
             OA_$(vt)_$(1)_nldm_211120.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib \
             SEQ_$(vt)_$(1)_nldm_220123.lib))

FLOW_LIBS_SS       := $(call kit_libs,SS)
FLOW_LIBS_FF       := $(call kit_libs,FF)
FLOW_FLOP_LIB      := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(FLOW_VT))_SS_nldm_220123.lib
FLOW_MACRO_LIBS    := $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLOW_MACRO_LIBS_SS := $(foreach macro,$(FLOW_MACROS),$(LIB_DIR)/$(macro)_ss.lib)
FLOW_MACRO_LIBS_FF := $(foreach macro,$(FLOW_MACROS),$(LIB_DIR)/$(macro)_ff.lib)
FLOW_MACRO_LEFS    := $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_CELL_LEFS     := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

$(LIB_DIR)/asap7sc7p5t_%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$(@F).gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$(@F).gz > $@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$(@F) $@; fi

# The macros' single typical view is loaded at both corners, which needs a
# copy under a library name of its own for each.
$(LIB_DIR)/%_ss.lib $(LIB_DIR)/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$* *)/library($*_ss)/' $< > $(LIB_DIR)/$*_ss.lib
	sed 's/^library *( *$* *)/library($*_ff)/' $< > $(LIB_DIR)/$*_ff.lib

# ============================================================================
# Flow
# ============================================================================

export FLOW_TOP FLOW_SOURCES FLOW_INCLUDES FLOW_OUT PLATFORM_DIR TECH_LEF FLOW_MACROS
export FLOW_LIBS_SS FLOW_LIBS_FF FLOW_FLOP_LIB FLOW_MACRO_LIBS FLOW_MACRO_LIBS_SS FLOW_MACRO_LIBS_FF
export FLOW_MACRO_LEFS FLOW_CELL_LEFS
export SYNTH_DELAY_PS SYNTH_VT SYNTH_DONT_USE SYNTH_PARAMETERS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO EAST_STRIP TAP_DISTANCE
export SCAN_SKIP MBIST_SELECT_PIN PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS SETUP_SLACK_MARGIN SETUP_REPAIR_TNS
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT
export ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_REPAIR_TNS ROUTE_ITERATIONS FINAL_FROM FILL_CELLS
export ECO_SETUP_MARGIN ECO_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_CLOCK_SLEW_PS
export ECO_BASE ECO_SPEF_DIR ECO_HOLD_DELAY_PS ECO_SLEW_BUFFER ECO_SETUP_WIRE_PS ECO_SETUP_BUFFER

OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
NETLIST  := $(FLOW_OUT)/synth/$(FLOW_TOP).v
STAGE_DB  = $(FLOW_OUT)/$(1)/$(FLOW_TOP).odb
MODES    := func mbist shift

# Run a tool with its output in a log, show the log's end if it fails, and
# print the stage's run time.
logged = start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -n 25 $(1); exit 1; }; \
         echo "$(1): $$(( $$(date +%s) - start )) s"

# Each stage's settings go to a file that is rewritten only when a value
# changes, so that make restarts at the first stage whose settings moved.
define stage_settings
$(FLOW_OUT)/$(1)/settings: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach name,$(2),$$(name)=$$($$(name)))' | cmp -s - $$@ || \
	  echo '$$(foreach name,$(2),$$(name)=$$($$(name)))' > $$@
endef
$(eval $(call stage_settings,synth,FLOW_VT SYNTH_DELAY_PS SYNTH_VT SYNTH_DONT_USE SYNTH_PARAMETERS FLOW_SOURCES))
$(eval $(call stage_settings,floorplan,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO EAST_STRIP TAP_DISTANCE SCAN_SKIP))
$(eval $(call stage_settings,scan,SCAN_SKIP))
$(eval $(call stage_settings,pdn,MACRO_HALO))
$(eval $(call stage_settings,place,PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN SYNTH_DONT_USE))
$(eval $(call stage_settings,timing,SETUP_SLACK_MARGIN SETUP_REPAIR_TNS))
$(eval $(call stage_settings,cts,CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SETUP_SLACK_MARGIN))
$(eval $(call stage_settings,grt,ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_REPAIR_TNS HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT))
$(eval $(call stage_settings,route,ROUTE_ITERATIONS))
$(eval $(call stage_settings,eco,ECO_SETUP_MARGIN ECO_ROUNDS))
$(eval $(call stage_settings,eco_route,ECO_BASE ECO_SPEF_DIR ECO_HOLD_MARGIN ECO_HOLD_DELAY_PS ECO_HOLD_BUFFER ECO_SLEW_BUFFER ECO_CLOCK_SLEW_PS ECO_SETUP_MARGIN ECO_SETUP_WIRE_PS ECO_SETUP_BUFFER ROUTE_ITERATIONS))
$(eval $(call stage_settings,final,FINAL_FROM FILL_CELLS GDS_ALLOW_EMPTY))

.PHONY: synth floorplan scan pdn place timing cts grt route eco eco_route final gds pictures power-sources check-floorplan script clean-flow FORCE

synth:     $(NETLIST)
floorplan: $(call STAGE_DB,floorplan)
scan:      $(call STAGE_DB,scan)
pdn:       $(call STAGE_DB,pdn)
place:     $(call STAGE_DB,place) $(foreach mode,$(MODES),$(FLOW_OUT)/place/timing_$(mode).rpt) \
           $(FLOW_OUT)/place/$(FLOW_TOP).png
timing:    $(call STAGE_DB,timing) $(foreach mode,$(MODES),$(FLOW_OUT)/timing/timing_$(mode).rpt)
cts:       $(call STAGE_DB,cts)
grt:       $(call STAGE_DB,grt)
route:     $(call STAGE_DB,route)
eco:       $(call STAGE_DB,eco)
eco_route: $(call STAGE_DB,eco_route)
final:     $(call STAGE_DB,final) $(FLOW_OUT)/final/$(FLOW_TOP).gds
gds:       $(FLOW_OUT)/final/$(FLOW_TOP).gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): flow/synth.tcl $(FLOW_OUT)/synth/settings $(FLOW_SOURCES) $(DESIGN_JSON) $(FLOW_LIBS_SS)
	$(call logged,$(@D)/synth.log,yosys -c flow/synth.tcl)

$(call STAGE_DB,floorplan): flow/floorplan.tcl flow/load.tcl $(FLOW_OUT)/floorplan/settings $(NETLIST) \
                            $(FLOW_LIBS_FF) $(FLOW_MACRO_LIBS_SS) $(FLOW_MACRO_LIBS_FF)
	$(call logged,$(@D)/floorplan.log,$(OPENROAD) flow/floorplan.tcl)

$(call STAGE_DB,scan): flow/scan_swap.tcl $(FLOW_OUT)/scan/settings $(call STAGE_DB,floorplan)
	$(call logged,$(@D)/scan.log,$(OPENROAD) flow/scan_swap.tcl)

$(call STAGE_DB,pdn): flow/pdn.tcl flow/load.tcl $(FLOW_OUT)/pdn/settings $(call STAGE_DB,scan)
	$(call logged,$(@D)/pdn.log,$(OPENROAD) flow/pdn.tcl)

# Placement and electrical repair are the CI stage. Setup repair is a stage
# of its own, since it takes longer than the CI run allows.
$(call STAGE_DB,place): flow/place.tcl flow/scan_stitch.tcl flow/load.tcl flow/vt_share.tcl constraints/func.sdc \
                        $(FLOW_OUT)/place/settings $(call STAGE_DB,pdn)
	$(call logged,$(@D)/place.log,$(OPENROAD) flow/place.tcl)

$(call STAGE_DB,timing): flow/timing.tcl flow/load.tcl flow/vt_share.tcl constraints/func.sdc \
                         $(FLOW_OUT)/timing/settings $(call STAGE_DB,place)
	$(call logged,$(@D)/timing.log,$(OPENROAD) flow/timing.tcl)

$(call STAGE_DB,cts): flow/cts.tcl flow/load.tcl flow/summary.tcl flow/vt_share.tcl constraints/func.sdc \
                      $(FLOW_OUT)/cts/settings $(call STAGE_DB,timing)
	$(call logged,$(@D)/cts.log,$(OPENROAD) flow/cts.tcl)

$(call STAGE_DB,grt): flow/grt.tcl flow/load.tcl flow/summary.tcl flow/vt_share.tcl constraints/func.sdc \
                      $(FLOW_OUT)/grt/settings $(call STAGE_DB,cts)
	$(call logged,$(@D)/grt.log,$(OPENROAD) flow/grt.tcl)

$(call STAGE_DB,route): flow/droute.tcl flow/load.tcl $(FLOW_OUT)/route/settings $(call STAGE_DB,grt)
	$(call logged,$(@D)/route.log,$(OPENROAD) flow/droute.tcl)

$(call STAGE_DB,eco): flow/eco.tcl flow/eco_apply.tcl flow/load.tcl constraints/func.sdc $(FLOW_OUT)/eco/settings \
                      $(call STAGE_DB,route)
	$(call logged,$(@D)/eco.log,$(OPENROAD) flow/eco.tcl)
	$(call logged,$(@D)/eco_apply.log,$(OPENROAD) flow/eco_apply.tcl)

$(call STAGE_DB,eco_route): flow/eco_route.tcl flow/eco_route_apply.tcl flow/load.tcl constraints/func.sdc \
                            constraints/shift.sdc $(FLOW_OUT)/eco_route/settings constraints/mbist.sdc \
                            $(ECO_BASE) $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef
	rm -f $(@D)/plan_*.txt
	pids=; for mode in $(MODES); do \
	  ( $(call logged,$(@D)/eco_route_$$mode.log,ECO_MODE=$$mode $(OPENROAD) flow/eco_route.tcl) ) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || exit 1; done
	$(call logged,$(@D)/eco_route_apply.log,$(OPENROAD) flow/eco_route_apply.tcl)

$(call STAGE_DB,final): flow/final.tcl flow/load.tcl flow/summary.tcl flow/vt_share.tcl constraints/func.sdc \
                        $(FLOW_OUT)/final/settings $(call STAGE_DB,$(FINAL_FROM))
	$(call logged,$(@D)/final.log,$(OPENROAD) flow/final.tcl)

# The GDS is streamed by KLayout from the final DEF and the kit's cell layouts.
# The technology file names the LEFs relative to the DEF's folder.
KLAYOUT_TECH := $(FLOW_OUT)/final/klayout.lyt
KIT_GDS      := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) --reference-dir $(@D)

$(FLOW_OUT)/final/$(FLOW_TOP).gds: $(call STAGE_DB,final) $(KLAYOUT_TECH)
	$(call logged,$(FLOW_OUT)/final/gds.log,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(FLOW_TOP) \
	  -rd in_def=$(FLOW_OUT)/final/$(FLOW_TOP).def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# A mode's report fails on an unconstrained endpoint, an input without a delay
# or a constraint that matches nothing.
define mode_report
$(FLOW_OUT)/$(1)/timing_%.rpt: flow/report.tcl flow/load.tcl constraints/%.sdc $(call STAGE_DB,$(1))
	$$(call logged,$(FLOW_OUT)/$(1)/report_$$*.log,STAGE=$(1) MODE=$$* $(OPENROAD) flow/report.tcl)
	! grep -E "^Warning: There (is|are)|STA-[0-9]+\] .*not found\.?$$$$" $(FLOW_OUT)/$(1)/report_$$*.log
endef
$(eval $(call mode_report,place))
$(eval $(call mode_report,timing))

# Layout pictures of the placed and the final database
define stage_picture
$(FLOW_OUT)/$(1)/$(FLOW_TOP).png: flow/picture.tcl flow/picture.py $(call STAGE_DB,$(1))
	$$(call logged,$(FLOW_OUT)/$(1)/picture.log,PICTURE_STAGE=$(1) $(OPENROAD) flow/picture.tcl)
	PICTURE_BOXES=$(FLOW_OUT)/$(1)/boxes.txt PICTURE_PNG=$$@ klayout -zz -r flow/picture.py
endef
$(eval $(call stage_picture,place))
$(eval $(call stage_picture,final))

pictures: $(FLOW_OUT)/place/$(FLOW_TOP).png $(FLOW_OUT)/final/$(FLOW_TOP).png

power-sources: $(FLOW_OUT)/pdn/power_sources.toml

$(FLOW_OUT)/pdn/power_sources.toml: scripts/bump_sources.py $(call STAGE_DB,pdn)
	openroad -python -exit -no_splash scripts/bump_sources.py $(call STAGE_DB,pdn) $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG ?= signoff/dundeen_cbc.toml

check-floorplan: $(call STAGE_DB,place)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(call STAGE_DB,place) $(SIGNOFF_CONFIG)

# A script of one's own in the flow's environment, such as a timing query
script:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(addprefix $(FLOW_OUT)/,synth floorplan scan pdn place timing cts grt route eco eco_route final)

# ============================================================================
# Verification
# ============================================================================

include mk/verify.mk
include mk/handoff.mk
