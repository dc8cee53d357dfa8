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
export CTS_TRUNK_BUFFER CTS_ROOT_BUFFER CTS_QUADRANT_BUFFER CTS_TAP_BUFFER CTS_GATE_DRIVE_BUFFER CTS_LEAF_BUFFER CTS_MACRO_BUFFER CTS_DELAY_BUFFER CTS_GATE_CELL CTS_BUFFERS CTS_ROW_SPLIT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TAP_FANOUT CTS_TAP_SPAN CTS_GATE_FANOUT CTS_GATE_TAP_FANOUT CTS_BALANCE_ROUNDS CTS_BALANCE_STEP
export HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT CLOCK_TRUNK_LAYERS CLOCK_LEAF_SLEW_PS
export ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_REPAIR_TNS ROUTE_ITERATIONS FINAL_FROM FILL_CELLS
export EXTRACT_VIA_OHMS
export ECO_SETUP_MARGIN ECO_ROUNDS ECO_HOLD_MARGIN ECO_HOLD_BUFFER ECO_CLOCK_SLEW_PS
export ECO_HOLD_DELAY_PS ECO_SLEW_BUFFER ECO_SETUP_WIRE_PS ECO_SETUP_BUFFER ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_REROUTE ECO_SLEW_PLAN_PS
export ECO_REROUTE_PINS

OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
NETLIST  := $(FLOW_OUT)/synth/$(FLOW_TOP).v
STAGE_DB  = $(FLOW_OUT)/$(1)/$(FLOW_TOP).odb
MODES    := func mbist shift

# The three modes run side by side and share the thread count.
MODE_THREADS  := $(firstword $(filter-out 0,$(shell expr $(FLOW_THREADS) / 3)) 1)
OPENROAD_MODE := openroad -exit -no_init -threads $(MODE_THREADS)

# Run a tool with its output in a log, show the log's end if it fails, and
# print the stage's run time.
logged = start=$$(date +%s); $(2) > $(1) 2>&1 || { tail -n 25 $(1); exit 1; }; \
         echo "$(1): $$(( $$(date +%s) - start )) s"

# One run of a command for each mode at once, with the mode in the shell's
# variable mode; per_mode(LOG_PREFIX, COMMAND)
per_mode = { pids=; for mode in $(MODES); do \
               ( $(call logged,$(1)$$mode.log,$(2)) ) & pids="$$pids $$!"; \
             done; status=0; for pid in $$pids; do wait $$pid || status=1; done; [ $$status = 0 ]; }

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage is redone when the content of its scripts, settings or input files
# changes, whatever their dates. Its key file holds the settings and the
# hashes of those files and is rewritten only when they differ, so the key is
# the stage's one prerequisite. Kit files enter by name, and NEEDED files are
# only built first. The recipe also runs under make -n, where it names the
# keys that would change and leaves them as they are.
# key_rule(KEY, SETTINGS, FILES, NEEDED)
define key_rule
$(1): FORCE $(3) | $(4)
	+@mkdir -p $$(@D)
	+@{ $$(foreach name,$(2) FLOW_THREADS,echo '$$(name)=$$($$(name))';) sha1sum $$(wildcard $$(filter-out FORCE,$$^)); } > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; \
	  elif [ -n "$$(DRY_RUN)" ]; then rm $$@.new; echo "$$@ would change"; \
	  else mv $$@.new $$@; echo "$$@ changed"; fi
endef
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

KIT := PLATFORM_DIR FLOW_VT FLOW_MACROS

# Settings and scripts of the routed ECO
ECO_SETTINGS := ECO_ROUTE_ROUNDS ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_HOLD_MARGIN ECO_HOLD_DELAY_PS ECO_HOLD_BUFFER \
                ECO_SLEW_BUFFER ECO_CLOCK_SLEW_PS ECO_SETUP_MARGIN ECO_SETUP_WIRE_PS ECO_SETUP_BUFFER ECO_REROUTE ECO_REROUTE_PINS ECO_SLEW_PLAN_PS \
                ROUTE_ITERATIONS SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN EXTRACT_VIA_OHMS EXTRACT_RULES_SS EXTRACT_RULES_FF
ECO_SCRIPTS  := flow/eco_route.tcl flow/eco_route_apply.tcl flow/drc_count.tcl flow/extract.tcl flow/corners.tcl flow/load.tcl \
                $(foreach mode,$(MODES),constraints/$(mode).sdc)

# The GDS is streamed by KLayout from the final DEF and the kit's cell layouts.
# The technology file names the LEFs relative to the DEF's folder.
KLAYOUT_TECH := $(FLOW_OUT)/final/klayout.lyt
KIT_GDS      := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(eval $(call key_rule,$(FLOW_OUT)/synth/key,$(KIT) FLOW_TOP FLOW_INCLUDES SYNTH_DELAY_PS SYNTH_VT SYNTH_DONT_USE SYNTH_PARAMETERS, \
  flow/synth.tcl $(FLOW_SOURCES),$(FLOW_LIBS_SS)))
$(eval $(call key_rule,$(FLOW_OUT)/floorplan/key,$(KIT) CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO EAST_STRIP TAP_DISTANCE SCAN_SKIP, \
  flow/floorplan.tcl flow/load.tcl $(NETLIST),$(FLOW_LIBS_FF) $(FLOW_MACRO_LIBS_SS) $(FLOW_MACRO_LIBS_FF)))
$(eval $(call key_rule,$(FLOW_OUT)/scan/key,SCAN_SKIP, \
  flow/scan_swap.tcl $(call STAGE_DB,floorplan)))
$(eval $(call key_rule,$(FLOW_OUT)/pdn/key,$(KIT) MACRO_HALO, \
  flow/pdn.tcl flow/load.tcl $(call STAGE_DB,scan)))
$(eval $(call key_rule,$(FLOW_OUT)/place/key,$(KIT) PLACE_DENSITY SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN SYNTH_DONT_USE, \
  flow/place.tcl flow/scan_stitch.tcl flow/load.tcl flow/vt_share.tcl constraints/func.sdc $(call STAGE_DB,pdn)))
$(eval $(call key_rule,$(FLOW_OUT)/timing/key,$(KIT) SETUP_SLACK_MARGIN SETUP_REPAIR_TNS SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN SYNTH_DONT_USE, \
  flow/timing.tcl flow/load.tcl flow/vt_share.tcl constraints/func.sdc $(call STAGE_DB,place)))
$(eval $(call key_rule,$(FLOW_OUT)/cts/key,$(KIT) CTS_TRUNK_BUFFER CTS_ROOT_BUFFER CTS_QUADRANT_BUFFER CTS_TAP_BUFFER CTS_GATE_DRIVE_BUFFER CTS_LEAF_BUFFER CTS_MACRO_BUFFER CTS_DELAY_BUFFER CTS_GATE_CELL CTS_BUFFERS CTS_ROW_SPLIT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TAP_FANOUT CTS_TAP_SPAN CTS_GATE_FANOUT CTS_GATE_TAP_FANOUT CTS_BALANCE_ROUNDS CTS_BALANCE_STEP EAST_STRIP MACRO_HALO \
  HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SETUP_SLACK_MARGIN SETUP_REPAIR_TNS SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN SYNTH_DONT_USE, \
  flow/cts.tcl flow/cts_repair.tcl flow/load.tcl flow/summary.tcl flow/vt_share.tcl constraints/func.sdc $(call STAGE_DB,timing)))
$(eval $(call key_rule,$(FLOW_OUT)/grt/key,$(KIT) CLOCK_TRUNK_LAYERS CLOCK_LEAF_SLEW_PS ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_REPAIR_TNS HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT \
  SIGNAL_LAYERS CLOCK_LAYERS MBIST_SELECT_PIN SYNTH_DONT_USE, \
  flow/grt.tcl flow/clock_layers.tcl flow/clock_split.tcl flow/load.tcl flow/summary.tcl flow/vt_share.tcl constraints/func.sdc $(call STAGE_DB,cts)))
$(eval $(call key_rule,$(FLOW_OUT)/route/key,$(KIT) ROUTE_ITERATIONS SIGNAL_LAYERS CLOCK_LAYERS, \
  flow/droute.tcl flow/load.tcl $(call STAGE_DB,grt)))
$(eval $(call key_rule,$(FLOW_OUT)/eco_route/key,$(KIT) $(ECO_SETTINGS), \
  $(ECO_SCRIPTS) $(call STAGE_DB,route)))
$(eval $(call key_rule,$(FLOW_OUT)/eco/key,$(KIT) ECO_SETUP_MARGIN ECO_ROUNDS MBIST_SELECT_PIN, \
  flow/eco.tcl flow/eco_apply.tcl flow/load.tcl constraints/func.sdc $(call STAGE_DB,route)))
$(eval $(call key_rule,$(FLOW_OUT)/final/key,$(KIT) FINAL_FROM FILL_CELLS EXTRACT_VIA_OHMS EXTRACT_RULES_SS EXTRACT_RULES_FF, \
  flow/final.tcl flow/extract.tcl flow/load.tcl flow/vt_share.tcl $(call STAGE_DB,$(FINAL_FROM))))
$(eval $(call key_rule,$(FLOW_OUT)/final/gds.key,PLATFORM_DIR FLOW_VT FLOW_MACROS GDS_ALLOW_EMPTY, \
  $(FLOW_OUT)/final/$(FLOW_TOP).def $(KLAYOUT_TECH)))

.PHONY: synth floorplan scan pdn place timing cts grt route eco eco_route final gds corners pictures power-sources \
        check-floorplan script clean-flow FORCE
FORCE:

synth:     $(NETLIST)
floorplan: $(call STAGE_DB,floorplan)
scan:      $(call STAGE_DB,scan)
pdn:       $(call STAGE_DB,pdn)
place:     $(call STAGE_DB,place) $(foreach mode,$(MODES),$(FLOW_OUT)/place/timing_$(mode).rpt) \
           $(FLOW_OUT)/place/$(FLOW_TOP).png
timing:    $(call STAGE_DB,timing) $(foreach mode,$(MODES),$(FLOW_OUT)/timing/timing_$(mode).rpt)
cts:       $(call STAGE_DB,cts) $(FLOW_OUT)/cts/corners/figures.txt
grt:       $(call STAGE_DB,grt) $(FLOW_OUT)/grt/corners/figures.txt
route:     $(call STAGE_DB,route)
eco:       $(call STAGE_DB,eco)
eco_route: $(call STAGE_DB,eco_route)
final:     $(call STAGE_DB,final) $(FLOW_OUT)/final/$(FLOW_TOP).gds $(FLOW_OUT)/final/corners/figures.txt
gds:       $(FLOW_OUT)/final/$(FLOW_TOP).gds

# Setup at SS and hold at FF in every mode, for every stage from the tree on
corners:   $(foreach stage,cts grt final,$(FLOW_OUT)/$(stage)/corners/figures.txt) $(FLOW_OUT)/eco_route/figures.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(NETLIST): $(FLOW_OUT)/synth/key
	$(call logged,$(@D)/synth.log,yosys -c flow/synth.tcl)

$(call STAGE_DB,floorplan): $(FLOW_OUT)/floorplan/key
	$(call logged,$(@D)/floorplan.log,$(OPENROAD) flow/floorplan.tcl)

$(call STAGE_DB,scan): $(FLOW_OUT)/scan/key
	$(call logged,$(@D)/scan.log,$(OPENROAD) flow/scan_swap.tcl)

$(call STAGE_DB,pdn): $(FLOW_OUT)/pdn/key
	$(call logged,$(@D)/pdn.log,$(OPENROAD) flow/pdn.tcl)

# Placement and electrical repair are the CI stage. Setup repair is a stage
# of its own, since it takes longer than the CI run allows.
$(call STAGE_DB,place): $(FLOW_OUT)/place/key
	$(call logged,$(@D)/place.log,$(OPENROAD) flow/place.tcl)

$(call STAGE_DB,timing): $(FLOW_OUT)/timing/key
	$(call logged,$(@D)/timing.log,$(OPENROAD) flow/timing.tcl)

$(call STAGE_DB,cts): $(FLOW_OUT)/cts/key
	$(call logged,$(@D)/cts.log,$(OPENROAD) flow/cts.tcl)
	$(call logged,$(@D)/cts_repair.log,$(OPENROAD) flow/cts_repair.tcl)

$(call STAGE_DB,grt): $(FLOW_OUT)/grt/key
	$(call logged,$(@D)/grt.log,$(OPENROAD) flow/grt.tcl)

$(call STAGE_DB,route): $(FLOW_OUT)/route/key
	$(call logged,$(@D)/route.log,$(OPENROAD) flow/droute.tcl)

# Vt swaps of the same footprint on the routed database, without new wires.
# The chain takes the routed ECO instead; FINAL_FROM=eco finishes from this.
$(call STAGE_DB,eco): $(FLOW_OUT)/eco/key
	$(call logged,$(@D)/eco.log,$(OPENROAD) flow/eco.tcl)
	$(call logged,$(@D)/eco_apply.log,$(OPENROAD) flow/eco_apply.tcl)

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# extract(DB, FOLDER): SS.spef and FF.spef of a routed database. Where both
# corners have the same rules, FF.spef is the SS extraction.
extract = $(call logged,$(2)/extract_SS.log,EXTRACT_DB=$(1) EXTRACT_RULES=$(EXTRACT_RULES_SS) \
            EXTRACT_SPEF=$(2)/SS.spef $(OPENROAD) flow/extract.tcl) && \
          $(if $(filter-out $(EXTRACT_RULES_SS),$(EXTRACT_RULES_FF)), \
            $(call logged,$(2)/extract_FF.log,EXTRACT_DB=$(1) EXTRACT_RULES=$(EXTRACT_RULES_FF) \
              EXTRACT_SPEF=$(2)/FF.spef $(OPENROAD) flow/extract.tcl), \
            ln -sfn SS.spef $(2)/FF.spef)

# Round N works in eco_route/round_N on that round's database, round 0 on the
# routed one. It extracts the database and times every mode at both corners on
# that extraction. When every mode meets the targets, that database is the
# stage's. Otherwise the edits of every mode are planned on the same
# extraction, made and routed again into the next round's folder. The stage
# fails when a round misses the targets with no edit left to plan, or after
# ECO_ROUTE_ROUNDS rounds of edits.
#
# A stopped stage resumes. rounds.key is the key that the round folders were
# made under, and with another key every round is made again. A round whose
# next round has its figures is kept whole; a round with its own figures
# keeps its extraction and timing and plans again; any other round is made
# from its start. A round's figures are complete when they hold every mode at
# both corners.
ECO_FIGURES = { [ -f $(1)/figures.txt ] && [ "$$(grep -c '^met ' $(1)/figures.txt)" = $(words $(MODES) $(MODES)) ]; }

$(call STAGE_DB,eco_route): $(FLOW_OUT)/eco_route/key
	if ! cmp -s $< $(@D)/rounds.key; then rm -rf $(@D)/round_* $(@D)/rounds.key; fi
	rm -f $(@D)/figures.txt
	mkdir -p $(@D)/round_0
	ln -sfn $(abspath $(call STAGE_DB,route)) $(@D)/round_0/$(FLOW_TOP).odb
	cp $< $(@D)/rounds.key
	for round in $$(seq 0 $(ECO_ROUTE_ROUNDS)); do \
	  folder=$(@D)/round_$$round; next=$(@D)/round_$$((round + 1)); \
	  if $(call ECO_FIGURES,$$next); then echo "eco_route: round $$round kept"; continue; fi; \
	  if ! $(call ECO_FIGURES,$$folder); then \
	    $(call extract,$$folder/$(FLOW_TOP).odb,$$folder) || exit 1; \
	    $(call time_corners,$$folder/$(FLOW_TOP).odb,$$folder,extraction,$$folder) || exit 1; \
	    $(call ECO_FIGURES,$$folder) || { echo "eco_route: $$folder/figures.txt is incomplete"; exit 1; }; \
	  fi; \
	  if ! grep -q "^met  *no" $$folder/figures.txt; then \
	    echo "eco_route: targets met in round $$round"; cp $$folder/figures.txt $(@D)/figures.txt; \
	    cp -L $$folder/$(FLOW_TOP).odb $@; exit 0; \
	  fi; \
	  $(call per_mode,$$folder/plan_,ECO_MODE=$$mode ECO_BASE=$$folder/$(FLOW_TOP).odb ECO_SPEF_DIR=$$folder \
	    ECO_PLAN_DIR=$$folder $(OPENROAD_MODE) flow/eco_route.tcl) || exit 1; \
	  if [ $$round = $(ECO_ROUTE_ROUNDS) ] || ! grep -q . $$folder/plan_*.txt; then \
	    echo "eco_route: targets missed in round $$round"; cat $$folder/figures.txt; exit 1; \
	  fi; \
	  rm -rf $$next; mkdir -p $$next; \
	  $(call logged,$$next/apply.log,ECO_BASE=$$folder/$(FLOW_TOP).odb ECO_PLAN_DIR=$$folder \
	    ECO_OUT=$$next $(OPENROAD) flow/eco_route_apply.tcl) || exit 1; \
	done

$(FLOW_OUT)/eco_route/figures.txt: $(call STAGE_DB,eco_route)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The final database is extracted at both corners in a session of its own.
# final/$(FLOW_TOP).spef is the SS extraction.
$(call STAGE_DB,final): $(FLOW_OUT)/final/key
	$(call logged,$(@D)/final.log,$(OPENROAD) flow/final.tcl)
	mkdir -p $(@D)/corners
	$(call extract,$@,$(@D)/corners)
	ln -sfn corners/SS.spef $(@D)/$(FLOW_TOP).spef

$(FLOW_OUT)/final/$(FLOW_TOP).spef $(FLOW_OUT)/final/corners/SS.spef: $(call STAGE_DB,final)

$(FLOW_OUT)/final/$(FLOW_TOP).def: $(call STAGE_DB,final)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) --reference-dir $(@D)

$(FLOW_OUT)/final/$(FLOW_TOP).gds: $(FLOW_OUT)/final/gds.key
	$(call logged,$(FLOW_OUT)/final/gds.log,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(FLOW_TOP) \
	  -rd in_def=$(FLOW_OUT)/final/$(FLOW_TOP).def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# A mode's report fails on an unconstrained endpoint, an input without a delay
# or a constraint that matches nothing. Its key is kept, or make would delete
# it as an intermediate file and redo the report every time.
define mode_report
$(eval $(call key_rule,$(FLOW_OUT)/$(1)/report_%.key,SIGNAL_LAYERS CLOCK_LAYERS, \
  flow/report.tcl flow/load.tcl constraints/%.sdc $(call STAGE_DB,$(1))))
.PRECIOUS: $(FLOW_OUT)/$(1)/report_%.key
$(FLOW_OUT)/$(1)/timing_%.rpt: $(FLOW_OUT)/$(1)/report_%.key
	$$(call logged,$(FLOW_OUT)/$(1)/report_$$*.log,STAGE=$(1) MODE=$$* $(OPENROAD) flow/report.tcl)
	! grep -E "^Warning: There (is|are)|STA-[0-9]+\] .*not found\.?$$$$" $(FLOW_OUT)/$(1)/report_$$*.log
endef
$(eval $(call mode_report,place))
$(eval $(call mode_report,timing))

# Setup at SS and hold at SS and FF of every mode, one mode and corner a
# session as in sign-off, after the tree and global routing on the stage's own
# estimates, and on routed databases with their extraction at each corner.
# time_corners(DB, FOLDER, PARASITICS, SPEF_FOLDER): FOLDER/figures.txt
time_corners = $(foreach corner,ss ff,$(call per_mode,$(2)/$(corner)_,MODE=$$mode CORNER=$(corner) CORNERS_DB=$(1) \
            CORNERS_OUT=$(2) CORNERS_PARASITICS=$(3) CORNERS_SPEF_DIR=$(4) $(OPENROAD_MODE) flow/corners.tcl) &&) \
          cat $(foreach mode,$(MODES),$(2)/$(mode)_SS.txt $(2)/$(mode)_FF.txt) > $(2)/figures.txt

# corner_report(STAGE, PARASITICS)
define corner_report
$(eval $(call key_rule,$(FLOW_OUT)/$(1)/corners/key,SIGNAL_LAYERS CLOCK_LAYERS ECO_SETUP_TARGET ECO_HOLD_TARGET ECO_CLOCK_SLEW_PS, \
  flow/corners.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc) \
  $(call STAGE_DB,$(1)) $(if $(filter extraction,$(2)),$(FLOW_OUT)/$(1)/corners/SS.spef)))
$(FLOW_OUT)/$(1)/corners/figures.txt: $(FLOW_OUT)/$(1)/corners/key
	$$(call time_corners,$(call STAGE_DB,$(1)),$$(@D),$(2),$$(@D))
endef
$(eval $(call corner_report,cts,placement))
$(eval $(call corner_report,grt,global_routing))
$(eval $(call corner_report,final,extraction))

# Layout pictures of the placed and the final database
define stage_picture
$(eval $(call key_rule,$(FLOW_OUT)/$(1)/picture.key,, \
  flow/picture.tcl flow/picture.py $(call STAGE_DB,$(1))))
$(FLOW_OUT)/$(1)/$(FLOW_TOP).png: $(FLOW_OUT)/$(1)/picture.key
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
include mk/clock_picture.mk
