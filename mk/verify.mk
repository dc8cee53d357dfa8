# ============================================================================
# verify.mk    model, bench and sign-off targets of dundeen_cbc
# ============================================================================

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: model model-test vectors vectors-check views xcheck function early check-scan scan-shift \
        check-clock check-scan-final scan-shift-final ir-picture signoff signoff-base eco-final eco-signoff \
        eco2-final eco2-signoff eco3-final eco3-signoff eco4-final eco4-signoff eco5-final eco5-signoff test results

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Murphi protocol models, outside CI (several minutes)
model:
	model/run_models.sh

model-test:
	python3 -m pytest -q tests/test_model.py

# The check vectors are generated, and committed with their generator.
vectors:
	python3 model/gen_check_vectors.py

vectors-check:
	python3 model/gen_check_vectors.py build/vectors/check_vectors.hex
	cmp tests/cases/check_vectors.hex build/vectors/check_vectors.hex

# ----------------------------------------------------------------------------
# Macro power views
# ----------------------------------------------------------------------------

# Sign-off adds the specification's estimate for each macro, so it reads
# copies of the fakeram Liberty files without their placeholder power.
VIEW_LIBS := build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib

views: $(VIEW_LIBS)

build/views/%.lib: scripts/macro_power_views.py
	python3 scripts/macro_power_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# ----------------------------------------------------------------------------
# Bench and sign-off groups
# ----------------------------------------------------------------------------

xcheck:
	scripts/xcheck_icarus.sh

function: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed database, before routing
early: $(call STAGE_DB,place)
	signoff run $(SIGNOFF_CONFIG) --early $(call STAGE_DB,place) \
	  --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# Scan chains of the placed database against its chain report, and a shift of
# known patterns through every chain of its netlist
check-scan: $(call STAGE_DB,place)
	openroad -python -exit -no_splash scripts/check_scan.py $(call STAGE_DB,place) $(FLOW_OUT)/scan/chains.txt

scan-shift: $(call STAGE_DB,place)
	scripts/scan_shift.py $(FLOW_OUT)/place/$(FLOW_TOP).v $(FLOW_OUT)/scan/chains.txt $(FLOW_OUT)/scan/shift

# Clock insertion delay and skew over every sink of clk, macros included, at
# both corners, and the SLVT share. CLOCK_SPEF= estimates the parasitics.
CLOCK_DB   ?= $(call STAGE_DB,final)
CLOCK_SPEF ?= $(FLOW_OUT)/final/$(FLOW_TOP).spef

check-clock: $(CLOCK_DB)
	openroad -python -exit -no_splash -threads $(FLOW_THREADS) scripts/check_clock.py $(CLOCK_DB) $(CLOCK_SPEF)

# The same two checks on the final database and netlist, after the tree, hold
# repair and routing have put buffers into the chains
check-scan-final: $(call STAGE_DB,final)
	openroad -python -exit -no_splash scripts/check_scan.py $(call STAGE_DB,final) $(FLOW_OUT)/scan/chains.txt

scan-shift-final: $(call STAGE_DB,final)
	scripts/scan_shift.py $(FLOW_OUT)/final/$(FLOW_TOP).v $(FLOW_OUT)/scan/chains.txt $(FLOW_OUT)/final/shift

# ----------------------------------------------------------------------------
# IR-drop pictures
# ----------------------------------------------------------------------------

# Drawn from the ir/ and placement/ folders of a finished sign-off run. The
# supply is the nom_voltage of the typical libraries, at which sign-off
# solves the grid.
IR_RUN         ?= $(SIGNOFF_OUT)/$(FLOW_TOP)
IR_SUPPLY      ?= 0.7
IR_PICTURE_VDD ?= doc/figures/ir_vdd.png
IR_PICTURE_VSS ?= doc/figures/ir_vss.png

ir-picture:
	$(PYTHON_EXE) scripts/ir_picture.py $(IR_RUN) VDD $(IR_PICTURE_VDD) --config $(SIGNOFF_CONFIG) --supply $(IR_SUPPLY)
	$(PYTHON_EXE) scripts/ir_picture.py $(IR_RUN) VSS $(IR_PICTURE_VSS) --config $(SIGNOFF_CONFIG) --supply $(IR_SUPPLY)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test:
	scripts/run_tests.sh

# The whole sign-off run on the final database and GDS of FLOW_OUT
SIGNOFF_NAME ?= $(FLOW_TOP)

signoff: views $(call STAGE_DB,final) $(FLOW_OUT)/final/$(FLOW_TOP).gds
	signoff run $(SIGNOFF_CONFIG) -D final=$(FLOW_OUT)/final --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# A routed ECO round is planned on a final database with the parasitics of
# its whole sign-off run, which may fail: the round is there to mend what that
# run finds. Round 1 starts from the flow's final database and is built in
# build/eco; round 2 starts from round 1's and is built in build/eco2. Each
# round's final database and GDS get a sign-off run of their own
# (build/signoff/eco, build/signoff/eco2).
# eco_make(OUT, BASE_OUT, BASE_SIGNOFF, SIGNOFF_NAME)
eco_make = $(MAKE) FLOW_OUT=$(1) FINAL_FROM=eco_route SIGNOFF_NAME=$(4) \
             ECO_BASE=$(2)/final/$(FLOW_TOP).odb ECO_SPEF_DIR=$(SIGNOFF_OUT)/$(3)/parasitics
ECO1 = $(call eco_make,build/eco,$(FLOW_OUT),$(FLOW_TOP),eco)
# Round 1's clock slew bar of 70 ps at SS missed one leaf net at 61 ps at TT:
# there, slews at SS were only 7% above those at TT, so round 2 moves every
# leaf driver with a register over 62 ps at SS.
ECO2 = $(call eco_make,build/eco2,build/eco,eco,eco2) ECO_CLOCK_SLEW_PS=62

# Round 4 plans on round 3's final database and the SPEF of its sign-off run
# (run 7 of runs/s01_signoff.rst), over every path within 10 ps of failing
# setup, and gives each load that its wire delays by more than 8 ps a buffer
# of its own beside its driver.
ECO4 = $(call eco_make,build/eco4,build/eco3,eco3,eco4) ECO_SETUP_MARGIN=10 ECO_SETUP_WIRE_PS=8

signoff-base:
	$(MAKE) signoff || test -s $(SIGNOFF_OUT)/$(FLOW_TOP)/parasitics/SS.spef

eco-final: signoff-base
	@mkdir -p build/eco
	ln -sfn $(abspath $(FLOW_OUT)/scan) build/eco/scan
	$(ECO1) final build/eco/final/$(FLOW_TOP).gds

eco-signoff: eco-final
	$(ECO1) signoff || test -s $(SIGNOFF_OUT)/eco/parasitics/SS.spef

eco2-final: eco-signoff
	@mkdir -p build/eco2
	ln -sfn $(abspath $(FLOW_OUT)/scan) build/eco2/scan
	$(ECO2) final build/eco2/final/$(FLOW_TOP).gds

eco2-signoff: eco2-final
	$(ECO2) signoff || test -s $(SIGNOFF_OUT)/eco2/parasitics/SS.spef

# Rounds 3 and 5 take only Vt swaps of the same footprint (flow/eco.tcl and
# eco_apply.tcl) on the previous round's final database, filled as it is, so
# that no wire changes and no routing runs. That database is linked in as the
# round's routed one.
# vt_round(OUT, BASE_OUT, SIGNOFF_NAME, MAKE_ARGUMENTS)
vt_make = $(MAKE) FLOW_OUT=$(1) FINAL_FROM=eco SIGNOFF_NAME=$(2) -o $(1)/eco/$(FLOW_TOP).odb
define vt_round
	@mkdir -p $(1)/route $(1)/eco
	ln -sfn $(abspath $(2)/final/$(FLOW_TOP).odb) $(1)/route/$(FLOW_TOP).odb
	ln -sfn $(abspath $(FLOW_OUT)/scan) $(1)/scan
	$(MAKE) FLOW_OUT=$(1) $(4) script SCRIPT=flow/eco.tcl
	$(MAKE) FLOW_OUT=$(1) $(4) script SCRIPT=flow/eco_apply.tcl
	$(call vt_make,$(1),$(3)) final $(1)/final/$(FLOW_TOP).gds
endef
ECO3_MAKE = $(call vt_make,build/eco3,eco3)
# Round 5 swaps along every path within 10 ps of failing setup.
ECO5_MAKE = $(call vt_make,build/eco5,eco5)

eco3-final: eco2-final
	$(call vt_round,build/eco3,build/eco2,eco3,)

eco3-signoff: eco3-final
	$(ECO3_MAKE) signoff || test -s $(SIGNOFF_OUT)/eco3/parasitics/SS.spef

eco4-final: eco3-signoff
	@mkdir -p build/eco4
	ln -sfn $(abspath $(FLOW_OUT)/scan) build/eco4/scan
	$(ECO4) final build/eco4/final/$(FLOW_TOP).gds

eco4-signoff: eco4-final
	$(ECO4) signoff || test -s $(SIGNOFF_OUT)/eco4/parasitics/SS.spef

eco5-final: eco4-final
	$(call vt_round,build/eco5,build/eco4,eco5,ECO_SETUP_MARGIN=10)

eco5-signoff: eco5-final
	$(ECO5_MAKE) signoff

# Every result that the README and runs/ quote, from committed files: the CI
# sequence, the flow to GDS, the whole sign-off run of its final database, the
# rounds of the routed ECO with the sign-off runs that the next round plans on,
# the own checks and pictures of round 5, and the Murphi models. The sign-off
# verdict that counts is that of the last round, and make results ends with
# its status. A miss of check-clock is printed and stands in signoff/pending.
results: test timing final signoff-base eco-signoff eco2-signoff eco3-signoff eco5-final
	$(ECO5_MAKE) check-scan-final scan-shift-final build/eco5/final/$(FLOW_TOP).png
	$(ECO5_MAKE) check-clock || echo "make results: check-clock failed on round 5 (see signoff/pending)" >&2
	$(MAKE) pictures
	$(MAKE) model
	$(ECO5_MAKE) signoff; status=$$?; $(MAKE) ir-picture IR_RUN=$(SIGNOFF_OUT)/eco5 && exit $$status
