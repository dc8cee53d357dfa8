# ============================================================================
# verify.mk    model, bench and sign-off targets of dundeen_cbc
# ============================================================================

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: model model-test vectors vectors-check views xcheck tracker-depths function early check-scan scan-shift \
        check-clock check-scan-final scan-shift-final ir-picture signoff test results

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

# The tracker run of the bench at both ends of the accepted depth, 16 and 48
tracker-depths:
	scripts/tracker_depths.sh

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

# Drawn from the ir/ and placement/ folders of a finished sign-off run, with a
# table of the worst node in each 25 um square beside each picture. The
# supply is the nom_voltage of the typical libraries, at which sign-off solves
# the grid. With IR_FINAL set, the power and IR groups are first run on that
# final folder, into IR_RUN.
IR_RUN         ?= $(SIGNOFF_OUT)/$(FLOW_TOP)
IR_FINAL       ?=
IR_SUPPLY      ?= 0.7
IR_PICTURE_VDD ?= doc/figures/ir_vdd.png
IR_PICTURE_VSS ?= doc/figures/ir_vss.png

ir-picture: views
ifneq ($(IR_FINAL),)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D final=$(IR_FINAL) --out $(IR_RUN) -j $(SIGNOFF_JOBS)
endif
	$(PYTHON_EXE) scripts/ir_picture.py $(IR_RUN) VDD $(IR_PICTURE_VDD) --config $(SIGNOFF_CONFIG) --supply $(IR_SUPPLY) \
	  --table $(IR_PICTURE_VDD:.png=.txt)
	$(PYTHON_EXE) scripts/ir_picture.py $(IR_RUN) VSS $(IR_PICTURE_VSS) --config $(SIGNOFF_CONFIG) --supply $(IR_SUPPLY) \
	  --table $(IR_PICTURE_VSS:.png=.txt)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test:
	scripts/run_tests.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final database and GDS of FLOW_OUT. From a
# clean checkout this builds the whole chain first, the routed ECO included,
# with the timing of every stage from the tree on at both corners.
SIGNOFF_NAME ?= $(FLOW_TOP)

# The project's own checks of the final database follow, and make fails if the
# sign-off run or any of them fails.
signoff: views $(call STAGE_DB,final) $(FLOW_OUT)/final/$(FLOW_TOP).gds corners
	signoff run $(SIGNOFF_CONFIG) -D final=$(FLOW_OUT)/final --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) check-scan-final scan-shift-final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Every result that the README and runs/ quote, from committed files: the CI
# sequence, the whole chain with its sign-off run, the own checks and pictures
# of the final database, and the Murphi models. The sign-off verdict counts,
# and make results ends with its status.
results: test timing
	$(MAKE) signoff; status=$$?; \
	$(MAKE) pictures clock-picture || status=1; \
	$(MAKE) ir-picture IR_RUN=$(SIGNOFF_OUT)/$(SIGNOFF_NAME) || status=1; \
	$(MAKE) model || status=1; \
	exit $$status
