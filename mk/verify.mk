# ============================================================================
# verify.mk    model, bench and sign-off targets of dundeen_cbc
# ============================================================================

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: model model-test vectors vectors-check xcheck function early test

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
# Bench and sign-off groups
# ----------------------------------------------------------------------------

xcheck:
	scripts/xcheck_icarus.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)
