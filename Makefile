# ----------------------------------------------------------------------------
# Makefile: model, benches, flow, views and sign-off
# ----------------------------------------------------------------------------

NPROC ?= 12
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tests/model/cases.mk
include tb/sim.mk
include flow/tile.mk
include flow/top.mk
include tests/checks.mk

SIGNOFF := signoff

.PHONY: all check check-model check-bench check-flow check-early signoff

all: tile-place top-place

# ============================================================================
# Continuous integration
# ============================================================================

check: check-model check-bench check-flow check-early check-own
	@echo "check: every step passed"

check-model:
	python3 -m pytest -q tests/model

check-bench:
	$(SIGNOFF) run signoff/eq_tile.toml --only lock,design,bench --out build/signoff/ci_eq_tile
	$(SIGNOFF) run signoff/shamal_eq.toml --only lock,design,bench --out build/signoff/ci_shamal_eq

check-flow: tile-check top-check

check-early: tile-place top-synth
	$(SIGNOFF) run signoff/eq_tile.toml --early $(TILE_BUILD)/6_place/eq_tile.def --out build/signoff/early_eq_tile
	$(SIGNOFF) run signoff/shamal_eq.toml --early $(TOP_BUILD)/1_synth/shamal_eq.v --out build/signoff/early_shamal_eq
