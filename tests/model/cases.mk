# ----------------------------------------------------------------------------
# cases.mk: replay cases and checks of the reference model
# ----------------------------------------------------------------------------
# Included from the project root, for example: make -f tests/model/cases.mk cases

MODEL_DIR    ?= tests/model
CASE_DIR     ?= tests/cases
MODEL_JOBS   ?= 2
MODEL_PYTHON ?= python3

# The tap count is the design's, read from its package.
MODEL_TAPS ?= $(shell sed -n 's/^ *localparam int TAPS *= *\([0-9]*\);.*/\1/p' rtl/common/eq_pkg.sv)

# Bytecode stays out of the source tree.
MODEL_RUN = PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)

.PHONY: cases model-test

cases:
	$(MODEL_RUN) $(MODEL_DIR)/generate_cases.py --output $(CASE_DIR) --taps $(MODEL_TAPS) --jobs $(MODEL_JOBS)

model-test:
	$(MODEL_RUN) -m pytest -q -p no:cacheprovider $(MODEL_DIR)
