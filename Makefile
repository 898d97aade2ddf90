# ----------------------------------------------------------------------------
# Makefile: model, benches, flow, views and sign-off
# ----------------------------------------------------------------------------

NPROC ?= 12
.DEFAULT_GOAL := all

include flow/grade.mk
include tools/tools.mk
include tools/sim.mk
include tests/model/cases.mk
include tb/sim.mk
include flow/activity.mk
include flow/tile.mk
include flow/top.mk
include tests/checks.mk
include tests/flat_power.mk
include flow/views.mk
include flow/metal.mk
include flow/recover_trial.mk
include doc/doc.mk

SIGNOFF := signoff

.PHONY: all views signoff check check-model check-bench check-flow check-early

all: views

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS := $(GRADE_BUILD)/views

# The top is made in a second call, once the routed tile's views stand.
# The slice's pin table comes from the 1.125 GHz build; the grade's
# abstract is held equal to it by check-lef.
# Its flow picks the tile's views when make reads the makefiles, so in one
# call from a clean checkout it would take the placed tile's instead.
views: tile-final
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-timing-views handoff-sdc $(if $(GRADE_SUFFIX),,doc/slice_pins.rst)
	mkdir -p $(VIEWS)
	cp $(TILE_BUILD)/final/eq_tile.gds $(TILE_BUILD)/final/eq_tile.lef $(TILE_BUILD)/final/eq_tile.v \
	    $(TILE_BUILD)/final/eq_tile.spef $(TILE_BUILD)/final/eq_tile_SS.lib $(TILE_BUILD)/final/eq_tile_TT.lib \
	    $(TILE_BUILD)/final/eq_tile_FF.lib $(TILE_BUILD)/final/eq_tile_func.sdc $(TILE_BUILD)/final/eq_tile_shift.sdc $(VIEWS)/
	cp $(TOP_BUILD)/final/shamal_eq.gds $(TOP_BUILD)/lef/shamal_eq.lef $(TOP_BUILD)/final/shamal_eq.v \
	    $(TOP_BUILD)/final/shamal_eq.spef $(TOP_BUILD)/final/shamal_eq_SS.lib $(TOP_BUILD)/final/shamal_eq_TT.lib \
	    $(TOP_BUILD)/final/shamal_eq_FF.lib $(TOP_BUILD)/final/shamal_eq_func.sdc $(TOP_BUILD)/final/shamal_eq_shift.sdc $(VIEWS)/

# ============================================================================
# Sign-off
# ============================================================================

# run_steps(steps): each step in a make call of its own, also after a
# failure, and a last line that counts them. A step may carry settings
# after its target, in single quotes. Each call is marked + as a recursive
# make, which make cannot see through the call.
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
    if eval "$(MAKE) --no-print-directory $$step"; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# Every level from its sources to GDS, the sign-off command on the tile and
# the top, then the floorplan checks and the project's own checks with
# their planted faults. SIGNOFF_FLAGS=--record renews runs/signoff.csv from
# the run.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# The SLVT check runs once more on the routed DEFs. Its fault target stays
# on the placed ones, whose shares stand above the fault's 10%.
SIGNOFF_VT_DESIGNS := $(TILE_BUILD)/final/eq_tile.def $(TOP_BUILD)/final/shamal_eq.def

SIGNOFF_CHECKS := check-flow check-reset check-reset-fault check-scan-tile check-scan-fault \
    check-scan-top check-scan-top-fault check-flat check-flat-fault check-flat-port-fault \
    check-views check-views-fault check-views-wire-fault check-idle-power check-idle-power-fault \
    check-idle-clocks check-idle-clocks-fault check-idle-hold check-idle-hold-fault power-corners power-groups \
    check-power-tiles check-power-tiles-fault check-power-tiles-case-fault check-vt check-vt-fault \
    'check-vt CHECK_VT_DESIGNS="$(SIGNOFF_VT_DESIGNS)"' check-equiv check-equiv-fault \
    check-equiv-slice check-equiv-slice-fault tile-spares-final top-spares top-spares-fault check-lef check-lef-fault

signoff: views
	$(SIGNOFF) run signoff/eq_tile$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/eq_tile$(GRADE_SUFFIX)
	$(SIGNOFF) run signoff/shamal_eq$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/shamal_eq$(GRADE_SUFFIX)
	+$(call run_steps,$(SIGNOFF_CHECKS))

# ============================================================================
# Pictures
# ============================================================================

# The README's picture of the routed slice, generated from the top's DEF
doc/images/shamal_eq_routed.png: $(TOP_BUILD)/final/shamal_eq.odb
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(TOP_BUILD)/final/shamal_eq.def PICTURE=$@ \
	    PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/final/readme_picture.log 2>&1

# The run record's picture of the routed tile
runs/images/eq_tile_routed.png: $(TILE_BUILD)/final/eq_tile.odb
	mkdir -p runs/images
	LEF_FILES='$(strip $(TILE_LEF_FILES))' PICTURE_DEF=$(TILE_BUILD)/final/eq_tile.def PICTURE=$@ \
	    PICTURE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_BUILD)/final/run_picture.log 2>&1

# ============================================================================
# Continuous integration
# ============================================================================

CHECK_STEPS := check-model check-bench check-flow check-early check-own

check:
	+$(call run_steps,$(CHECK_STEPS))

check-model:
	python3 -m pytest -q tests/model

check-bench: check-grade-files check-grade-files-fault
	$(SIGNOFF) run signoff/eq_tile.toml --only lock,design,bench,coverage,mutants -j $(NPROC) --out build/signoff/ci_eq_tile
	$(SIGNOFF) run signoff/shamal_eq.toml --only lock,design,bench,coverage,mutants -j $(NPROC) --out build/signoff/ci_shamal_eq
	$(SIGNOFF) run signoff/eq_tile_1200.toml --only lock,design,bench -j $(NPROC) --out build/signoff/ci_eq_tile_1200
	$(SIGNOFF) run signoff/shamal_eq_1200.toml --only lock,design,bench -j $(NPROC) --out build/signoff/ci_shamal_eq_1200

# ============================================================================
# Speed grade files
# ============================================================================

# The 1.2 GHz grade's cases and design descriptions are generated from the
# 1.125 GHz ones. The check writes them afresh into $(1) at a period of $(2)
# ns and compares them with the committed files. Its fault writes them at
# 0.8889 ns, which must differ.
grade_files_diff = rm -rf $(1) && mkdir -p $(1)/designs \
    && python3 flow/grade_files.py --period-ns $(2) --grade-cases $(1)/cases_1200 \
        --tile designs/eq_tile.json $(1)/designs/eq_tile_1200.json \
        --slice design.json $(1)/designs/shamal_eq_1200.json \
    && sed -i 's\#$(1)/cases_1200\#tests/cases_1200\#' $(1)/designs/*.json \
    && diff -r --no-dereference tests/cases_1200 $(1)/cases_1200 \
    && diff designs/eq_tile_1200.json $(1)/designs/eq_tile_1200.json \
    && diff designs/shamal_eq_1200.json $(1)/designs/shamal_eq_1200.json

.PHONY: grade-files check-grade-files check-grade-files-fault

grade-files:
	python3 flow/grade_files.py

check-grade-files:
	@$(call grade_files_diff,build/grade_files,0.8333)
	@echo "check-grade-files: the grade's cases and design descriptions are up to date"

check-grade-files-fault:
	@if ( $(call grade_files_diff,build/grade_files_fault,0.8889) ) > build/grade_files_fault.log 2>&1; then \
	    echo "check-grade-files-fault: files written at 0.8889 ns passed the check"; exit 1; fi
	@grep -q '^diff\|^<\|^>' build/grade_files_fault.log
	@echo "check-grade-files-fault: the check caught the grade's files written at 0.8889 ns"

check-flow: tile-check tile-check-fault tile-spares tile-spares-fault top-check top-spares-scan top-spares-scan-fault

check-early: tile-place top-place
	$(SIGNOFF) run signoff/eq_tile.toml --early $(TILE_BUILD)/6_place/eq_tile.def --out build/signoff/early_eq_tile
	$(SIGNOFF) run signoff/shamal_eq.toml --early $(TOP_BUILD)/4_place/shamal_eq.def -D tile_views=$(TOP_VIEWS) --out build/signoff/early_shamal_eq
