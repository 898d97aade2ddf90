# ----------------------------------------------------------------------------
# eco.mk: ECO 2 on the routed slice top, metal only
# ----------------------------------------------------------------------------

# The released top of either grade stays as its own flow builds it. ECO 2
# takes a copy of the sources with the patches of eco/ applied, synthesizes
# the patched RTL for the equivalence proof, and makes the change on the
# routed top in spare cells and eight new cells (eco/cell_logic.txt gives
# the reason). Its sign-off configurations are signoff/shamal_eq_eco2.toml
# and signoff/shamal_eq_eco2_1200.toml.

ifndef TOP_BUILD
include flow/top.mk
endif
include tools/eco.mk

ECO_SOURCE  := build/eco2/src
ECO_BUILD   := $(GRADE_BUILD)/eco2
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LOGIC   := eco/cell_logic.txt
ECO_START   := $(TOP_BUILD)/final
ECO_THREADS := 4
ECO_CASES   := $(ECO_SOURCE)/tests/cases$(GRADE_SUFFIX)

# ============================================================================
# Patched sources
# ============================================================================

# A patch that no longer applies exactly, without fuzz or offset, stops the
# build. The cases are generated again by the patched model, and the 1.2 GHz
# grade's cases from those.
ECO_SOURCE_FILES = $(shell find rtl tb tests/model -type f -not -name '*.pyc' | sort)

$(ECO_SOURCE)/sources.sha: $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCE_FILES) tests/model/cases.mk flow/grade_files.py > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied.txt: $(ECO_SOURCE)/sources.sha
	@echo "eco2: patched sources"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	@mkdir -p $(ECO_SOURCE)/tests/cases
	@cp -r rtl tb $(ECO_SOURCE)/
	@cp -r tests/model $(ECO_SOURCE)/tests/
	@cp tests/cases/README.rst $(ECO_SOURCE)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -F 0 -N --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > $(ECO_SOURCE)/patch.log 2>&1 \
	        || { cat $(ECO_SOURCE)/patch.log; echo "eco2: $$patch does not apply to the release's sources"; exit 1; }; \
	    if grep -q 'offset\|fuzz' $(ECO_SOURCE)/patch.log; then \
	        cat $(ECO_SOURCE)/patch.log; echo "eco2: $$patch applies only with an offset"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory -f tests/model/cases.mk cases MODEL_DIR=$(ECO_SOURCE)/tests/model \
	    CASE_DIR=$(ECO_SOURCE)/tests/cases MODEL_JOBS=4 > $(ECO_SOURCE)/cases.log 2>&1 \
	    || { tail -n 20 $(ECO_SOURCE)/cases.log; exit 1; }
	@mkdir -p $(ECO_SOURCE)/designs
	@python3 flow/grade_files.py --cases $(ECO_SOURCE)/tests/cases --grade-cases $(ECO_SOURCE)/tests/cases_1200 \
	    --tile designs/eq_tile.json $(ECO_SOURCE)/designs/eq_tile_1200.json \
	    --slice design.json $(ECO_SOURCE)/designs/shamal_eq_1200.json > $(ECO_SOURCE)/grade.log 2>&1 \
	    || { cat $(ECO_SOURCE)/grade.log; exit 1; }
	@printf '%s\n' $(ECO_PATCHES) > $@

ECO_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))

.PHONY: eco-sources eco-synth eco-spares eco-change eco-final eco-views eco-clean

eco-sources: $(ECO_SOURCE)/applied.txt

# ============================================================================
# Stages
# ============================================================================

define eco_stamp
@mkdir -p $(@D)
@{ $(foreach name,$(2),echo '$(name)=$(strip $(TOP_$(name)))';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Stage log, run time and a short tail on failure
define eco_run
@echo "eco2: $(1)"
@mkdir -p $(ECO_BUILD)/$(1)
@start=$$(date +%s); \
 taskset -p -c $(TOP_CPUS) $$$$ > /dev/null; \
 export $(top_exports) THREADS=$(ECO_THREADS) STAGE_DIR=$(ECO_BUILD)/$(1) SYNTH_DIR=$(ECO_BUILD)/1_synth; \
 { $(2); } > $(ECO_BUILD)/$(1)/log.txt 2>&1 \
 || { tail -n 40 $(ECO_BUILD)/$(1)/log.txt; exit 1; }; \
 echo "$$(( $$(date +%s) - start ))" > $(ECO_BUILD)/$(1)/seconds.txt
endef

ECO_COMMON := $(TOP_COMMON) tools/eco.mk

# Synthesis of the patched RTL, by the top's script and settings. Sign-off
# proves the changed layout against it.
$(ECO_BUILD)/1_synth/inputs.sha: $(ECO_SOURCE)/applied.txt $(TOP_VIEW_INPUTS) FORCE
	$(call eco_stamp,$(ECO_RTL) $(TOP_SDC_FILE) $(TOP_VIEW_INPUTS) tools/synth_top.tcl $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH))

$(ECO_BUILD)/1_synth/shamal_eq.v: $(ECO_BUILD)/1_synth/inputs.sha
	$(call eco_run,1_synth,export RTL_FILES='$(ECO_RTL)' LEF_FILES='$(strip $(TILE_LEF_FILES))' \
	    LIB_FILES='$(strip $(TILE_LIB_FILES))'; $(call SYNTH_RUN,$(ECO_BUILD)/1_synth/run.json,tools/synth_top.tcl))

eco-synth: $(ECO_BUILD)/1_synth/shamal_eq.v

# Spares and new cells for the gate form, chosen on the routed top
$(ECO_BUILD)/2_spares/inputs.sha: $(ECO_START)/shamal_eq.odb FORCE
	$(call eco_stamp,$(ECO_START)/shamal_eq.odb $(ECO_LOGIC) $(ECO_COMMON) flow/eco/spares.tcl,$(TOP_KIT))

$(ECO_BUILD)/2_spares/change.txt: $(ECO_BUILD)/2_spares/inputs.sha
	$(call eco_run,2_spares,export START_DIR=$(ECO_START) SPARE_LOGIC=$(ECO_LOGIC); \
	    $(call PNR_RUN,flow/eco/spares.tcl,top_eco_spares))

eco-spares: $(ECO_BUILD)/2_spares/change.txt

# The change on the routed top
$(ECO_BUILD)/3_change/inputs.sha: $(ECO_BUILD)/2_spares/change.txt $(TILE_MENDED_LIBS) FORCE
	$(call eco_stamp,$< $(ECO_START)/shamal_eq.odb $(TILE_MENDED_LIBS) $(TOP_VIEW_INPUTS) $(ECO_COMMON) \
	    flow/change_list.tcl flow/eco/change.tcl,$(TOP_KIT) CTS_WIRE_LAYERS ROUTE_BOTTOM_LAYER FILL_CELLS)

$(ECO_BUILD)/3_change/shamal_eq.odb: $(ECO_BUILD)/3_change/inputs.sha
	$(call eco_run,3_change,export START_DIR=$(ECO_START) CHANGE_LIST=$(ECO_BUILD)/2_spares/change.txt; \
	    $(call PNR_RUN,flow/eco/change.tcl,top_eco_change))

eco-change: $(ECO_BUILD)/3_change/shamal_eq.odb

# ============================================================================
# Hand-off
# ============================================================================

ECO_FINAL := $(ECO_BUILD)/final

$(ECO_FINAL)/inputs.sha: $(ECO_BUILD)/3_change/shamal_eq.odb FORCE
	$(call eco_stamp,$(foreach kind,odb def v spef,$(ECO_BUILD)/3_change/shamal_eq.$(kind)) \
	    $(ECO_BUILD)/2_spares/spares.rpt $(ECO_BUILD)/2_spares/used.txt $(ECO_BUILD)/3_change/change.rpt,)

$(ECO_FINAL)/shamal_eq.odb: $(ECO_FINAL)/inputs.sha
	@mkdir -p $(@D)
	@for kind in odb def v spef; do cp $(ECO_BUILD)/3_change/shamal_eq.$$kind $(@D)/; done
	@cp $(ECO_BUILD)/2_spares/spares.rpt $(ECO_BUILD)/2_spares/used.txt $(ECO_BUILD)/3_change/change.rpt $(@D)/

$(ECO_FINAL)/gds.sha: $(ECO_FINAL)/shamal_eq.odb FORCE
	$(call eco_stamp,$(ECO_FINAL)/shamal_eq.def $(TOP_LEF_FILES) $(TILE_GDS_FILES) $(TOP_TILE_GDS) \
	    flow/tile/stream.py flow/top/merge.py,)

$(ECO_FINAL)/shamal_eq.gds: $(ECO_FINAL)/gds.sha
	{ python3 flow/tile/stream.py --def $(ECO_FINAL)/shamal_eq.def --technology $(TILE_KLAYOUT_TECH) \
	    --lef $(TOP_LEF_FILES) --cells $(TILE_GDS_FILES) $(TOP_TILE_GDS) --out $@ \
	    && python3 flow/top/merge.py --gds $@; } \
	    > $(ECO_FINAL)/stream.log 2>&1 || { tail -n 20 $(ECO_FINAL)/stream.log; rm -f $@; exit 1; }

# The abstract is written again by the top's own script; check-lef holds it
# to the release's pins and outline.
$(ECO_BUILD)/lef/shamal_eq.lef: $(ECO_FINAL)/shamal_eq.odb flow/top/lef.tcl
	$(call eco_run,lef,export PREVIOUS_DIR=$(ECO_FINAL); $(call PNR_RUN,flow/top/lef.tcl,top_lef))

$(ECO_FINAL)/shamal_eq.png: $(ECO_FINAL)/shamal_eq.odb flow/top/picture.tcl
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(ECO_FINAL)/shamal_eq.def PICTURE=$@ \
	    PICTURE_RESOLUTION=$(TOP_FINAL_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(ECO_FINAL)/picture.log 2>&1

# The change alone: the nets that it routed again, over the cells of the
# east column, where the core side and the engines stand
ECO_PICTURE_AREA := 300 0 396.144 286.2

$(ECO_FINAL)/change.png: $(ECO_FINAL)/shamal_eq.odb flow/eco/picture.tcl
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(ECO_FINAL)/shamal_eq.def PICTURE=$@ \
	    TOUCHED_NETS=$(ECO_BUILD)/3_change/touched.txt PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_RESOLUTION=0.06 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco/picture.tcl > $(ECO_FINAL)/change_picture.log 2>&1

eco-final: $(ECO_FINAL)/shamal_eq.odb $(ECO_FINAL)/shamal_eq.gds $(ECO_BUILD)/lef/shamal_eq.lef $(ECO_FINAL)/shamal_eq.png \
    $(ECO_FINAL)/change.png

# Timing views and mode constraints of the changed slice, by the release's
# rules in a folder of the ECO
ECO_VIEW_SETTINGS = VIEWS_TOP_FINAL=$(ECO_FINAL) VIEWS_TOP_DIR=$(ECO_FINAL) VIEWS_STAGE=../eco2/handoff

eco-views: $(ECO_FINAL)/shamal_eq.odb
	$(MAKE) --no-print-directory top-timing-views $(ECO_FINAL)/shamal_eq_func.sdc $(ECO_FINAL)/shamal_eq_shift.sdc \
	    $(ECO_VIEW_SETTINGS)

eco-clean:
	rm -rf $(ECO_BUILD)

# ============================================================================
# Sign-off and own checks of the changed slice
# ============================================================================

ECO_SIGNOFF := build/signoff/shamal_eq_eco2$(GRADE_SUFFIX)

eco-signoff: eco-final eco-synth eco-views
	$(SIGNOFF) run signoff/shamal_eq_eco2$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# The spare check of the changed top, with the spares that the change uses
# left out of count, pins and reach
eco-spares-check: $(ECO_FINAL)/shamal_eq.odb flow/check_spares.py
	@$(call top_spare_check,$(ECO_FINAL)/shamal_eq.def,$(ECO_FINAL)/spares_check.rpt) --used $(ECO_FINAL)/used.txt

# The project's own checks, by the release's rules, on the changed top over
# the release's tile: scan shift through every chain, the four-state reset
# run of the patched RTL, flat timing and skew at SS and FF, idle power,
# idle clocks and idle hold, power at every corner and by group, SLVT,
# equivalence with the patched RTL (the release's netlist must fail it),
# the slice's views against the routed slice, the spares and the abstract.
ECO_CHECK_SETTINGS = CHECK_BUILD=$(ECO_BUILD)/checks CHECK_TOP_NETLIST=$(ECO_FINAL)/shamal_eq.v \
    CHECK_SLICE_DESIGN=designs/shamal_eq_eco2$(GRADE_SUFFIX).json CHECK_RTL_ROOT=$(ECO_SOURCE) \
    CHECK_VT_DESIGNS='$(TILE_BUILD)/final/eq_tile.def $(ECO_FINAL)/shamal_eq.def' \
    FLAT_BUILD=$(ECO_BUILD)/flat POWER_BUILD=$(ECO_BUILD)/power FLAT_FINAL_shamal_eq=$(ECO_FINAL) \
    FLAT_SIGNOFF_shamal_eq=$(ECO_SIGNOFF) POWER_BENCH=$(ECO_SOURCE)/tb/shamal_eq_tb.sv POWER_CASE_DIR=$(ECO_CASES) \
    BENCH_SLICE_RTL='$(patsubst %,$(ECO_SOURCE)/%,$(call bench_design_files,design.json))' \
    EQUIV_SLICE_BUILD=$(ECO_BUILD)/checks/equiv_slice EQUIV_SLICE_NETLIST=$(ECO_FINAL)/shamal_eq.v \
    EQUIV_SLICE_RTL='$(ECO_RTL)' EQUIV_SLICE_HINTS=$(ECO_BUILD)/1_synth/stages \
    EQUIV_SLICE_FAULT_NETLIST=$(TOP_BUILD)/final/shamal_eq.v CHECK_LEF_TOP=$(ECO_BUILD)/lef/shamal_eq.lef \
    $(ECO_VIEW_SETTINGS)

ECO_CHECKS := check-reset check-reset-fault check-scan-top check-scan-top-fault check-flat check-flat-fault \
    check-flat-port-fault check-views check-views-fault check-views-wire-fault check-idle-power check-idle-power-fault \
    check-idle-clocks check-idle-clocks-fault check-idle-hold check-idle-hold-fault power-corners power-groups \
    check-power-tiles check-power-tiles-fault check-power-tiles-case-fault check-vt check-equiv-slice \
    check-equiv-slice-fault eco-spares-check top-spares-fault check-lef check-lef-fault

.PHONY: eco-signoff eco-spares-check eco-checks

# Every check runs, also after a failure, and the last line counts them.
eco-checks: eco-final
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED $$check (eco2)"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
