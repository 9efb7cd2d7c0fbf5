# ----------------------------------------------------------------------------
# model.mk  Test vectors and tests of the reference model
# ----------------------------------------------------------------------------

MODEL_PYTHON ?= python3
BUILD        ?= build
MODEL_BUILD  := $(BUILD)/model
MODEL_INPUTS := $(sort $(wildcard model/*.py)) rtl/alc_pkg.sv
MODEL_SP512_BUILD := $(BUILD)/model_sp512

.PHONY: cases cases-force cases-sp512 cases-sp512-force model-test

# The stamp is named after a hash of the inputs, so a checkout that only
# touches timestamps does not regenerate the committed vectors.
cases:
	@mkdir -p $(MODEL_BUILD)
	@hash=$$(cat $(MODEL_INPUTS) | sha256sum | cut -c1-16); \
	if [ ! -f $(MODEL_BUILD)/cases.$$hash ] || [ ! -f tests/cases/fir/meta.hex ]; then \
	  $(MODEL_PYTHON) model/gen_cases.py && rm -f $(MODEL_BUILD)/cases.* && touch $(MODEL_BUILD)/cases.$$hash; \
	else \
	  echo "tests/cases up to date"; \
	fi

cases-force:
	$(MODEL_PYTHON) model/gen_cases.py

# Vectors of the derivative alc_cluster_sp512 (1,024 halfwords a bank)
cases-sp512:
	@mkdir -p $(MODEL_SP512_BUILD)
	@hash=$$(cat $(MODEL_INPUTS) | sha256sum | cut -c1-16); \
	if [ ! -f $(MODEL_SP512_BUILD)/cases.$$hash ] || [ ! -f sp512/cases/fir/meta.hex ]; then \
	  $(MODEL_PYTHON) model/gen_cases.py --halfwords 1024 --out sp512/cases \
	    && rm -f $(MODEL_SP512_BUILD)/cases.* && touch $(MODEL_SP512_BUILD)/cases.$$hash; \
	else \
	  echo "sp512/cases up to date"; \
	fi

cases-sp512-force:
	$(MODEL_PYTHON) model/gen_cases.py --halfwords 1024 --out sp512/cases

model-test:
	$(MODEL_PYTHON) -m pytest -q tests
