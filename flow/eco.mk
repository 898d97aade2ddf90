# ----------------------------------------------------------------------------
# eco.mk: functional ECO 1 on the routed slice top
# ----------------------------------------------------------------------------

# The released top (1.1) stays as its own flow builds it. ECO 1 takes a copy
# of the sources with the patches of eco/ applied, synthesizes the patched
# RTL with the top's own script and settings, and makes the difference in
# the routed 1.1 database. Its sign-off configuration is
# signoff/shamal_eq_eco1.toml.

ifndef TOP_BUILD
include flow/top.mk
endif
include tools/eco.mk

ECO_BUILD   := build/eco1
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START   := $(TOP_BUILD)/final
ECO_THREADS := 4

# ============================================================================
# Patched sources
# ============================================================================

# A patch that no longer applies exactly, without fuzz or offset, stops the
# build. The cases are generated again by the patched model.
ECO_SOURCE_FILES = $(shell find rtl tb tests/model -type f -not -name '*.pyc' | sort)

$(ECO_SOURCE)/sources.sha: $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCE_FILES) tests/model/cases.mk > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied.txt: $(ECO_SOURCE)/sources.sha
	@echo "eco1: patched sources"
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/tests
	@mkdir -p $(ECO_SOURCE)/tests/cases
	@cp -r rtl tb $(ECO_SOURCE)/
	@cp -r tests/model $(ECO_SOURCE)/tests/
	@cp tests/cases/README.rst $(ECO_SOURCE)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -F 0 -N --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > $(ECO_SOURCE)/patch.log 2>&1 \
	        || { cat $(ECO_SOURCE)/patch.log; echo "eco1: $$patch does not apply to the release's sources"; exit 1; }; \
	    if grep -q 'offset\|fuzz' $(ECO_SOURCE)/patch.log; then \
	        cat $(ECO_SOURCE)/patch.log; echo "eco1: $$patch applies only with an offset"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory -f tests/model/cases.mk cases MODEL_DIR=$(ECO_SOURCE)/tests/model \
	    CASE_DIR=$(ECO_SOURCE)/tests/cases MODEL_JOBS=4 > $(ECO_SOURCE)/cases.log 2>&1 \
	    || { tail -n 20 $(ECO_SOURCE)/cases.log; exit 1; }
	@printf '%s\n' $(ECO_PATCHES) > $@

ECO_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(TOP_RTL))

.PHONY: eco-sources eco-synth eco-difference eco-change eco-final eco-views eco-clean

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
@echo "eco1: $(1)"
@mkdir -p $(ECO_BUILD)/$(1)
@start=$$(date +%s); \
 taskset -p -c $(TOP_CPUS) $$$$ > /dev/null; \
 export $(top_exports) THREADS=$(ECO_THREADS) STAGE_DIR=$(ECO_BUILD)/$(1) SYNTH_DIR=$(ECO_BUILD)/1_synth; \
 { $(2); } > $(ECO_BUILD)/$(1)/log.txt 2>&1 \
 || { tail -n 40 $(ECO_BUILD)/$(1)/log.txt; exit 1; }; \
 echo "$$(( $$(date +%s) - start ))" > $(ECO_BUILD)/$(1)/seconds.txt
endef

ECO_COMMON := $(TOP_COMMON) flow/eco.mk tools/eco.mk

# Synthesis of the patched RTL, by the top's script and settings
$(ECO_BUILD)/1_synth/inputs.sha: $(ECO_SOURCE)/applied.txt $(TOP_VIEW_INPUTS) FORCE
	$(call eco_stamp,$(ECO_RTL) $(TOP_SDC_FILE) $(TOP_VIEW_INPUTS) tools/synth_top.tcl $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH))

$(ECO_BUILD)/1_synth/shamal_eq.v: $(ECO_BUILD)/1_synth/inputs.sha
	$(call eco_run,1_synth,export RTL_FILES='$(ECO_RTL)' LEF_FILES='$(strip $(TILE_LEF_FILES))' \
	    LIB_FILES='$(strip $(TILE_LIB_FILES))'; $(call SYNTH_RUN,$(ECO_BUILD)/1_synth/run.json,tools/synth_top.tcl))

eco-synth: $(ECO_BUILD)/1_synth/shamal_eq.v

# The difference, before any change: the layout's scan connections, the
# patched netlist with that scan, and a trial of the change on the routed
# release, which counts the cells and nets that it touches.
$(ECO_BUILD)/2_difference/inputs.sha: $(ECO_BUILD)/1_synth/shamal_eq.v $(ECO_START)/shamal_eq.odb FORCE
	$(call eco_stamp,$< $(ECO_START)/shamal_eq.odb $(ECO_COMMON) flow/eco/scan_table.tcl flow/eco/scan_netlist.tcl \
	    flow/eco/difference.tcl,$(TOP_KIT))

$(ECO_BUILD)/2_difference/difference.rpt: $(ECO_BUILD)/2_difference/inputs.sha
	$(call eco_run,2_difference,export START_DIR=$(ECO_START) SCAN_TABLE=$(ECO_BUILD)/2_difference/scan.tsv \
	    PATCHED_NETLIST=$(ECO_BUILD)/1_synth/shamal_eq.v ECO_NETLIST=$(ECO_BUILD)/2_difference/shamal_eq_scan.v \
	    LEF_FILES='$(strip $(TOP_LEF_FILES))' TAKE_NETLIST='$(ECO_TAKE_NETLIST)'; \
	    $(call PNR_RUN,flow/eco/scan_table.tcl,top_eco_table) > $(ECO_BUILD)/2_difference/table.log 2>&1 \
	    && $(call PNR_RUN,flow/eco/scan_netlist.tcl,top_eco_netlist) > $(ECO_BUILD)/2_difference/netlist.log 2>&1 \
	    && $(call PNR_RUN,flow/eco/difference.tcl,top_eco_difference))

eco-difference: $(ECO_BUILD)/2_difference/difference.rpt

# The change on the routed release
$(ECO_BUILD)/3_change/inputs.sha: $(ECO_BUILD)/2_difference/difference.rpt $(TILE_MENDED_LIBS) FORCE
	$(call eco_stamp,$(ECO_BUILD)/2_difference/shamal_eq_scan.v $(ECO_START)/shamal_eq.odb $(TILE_MENDED_LIBS) \
	    $(ECO_COMMON) flow/eco/change.tcl,$(TOP_KIT) $(TOP_FINISH) CTS_WIRE_LAYERS ROUTE_BOTTOM_LAYER)

$(ECO_BUILD)/3_change/shamal_eq.odb: $(ECO_BUILD)/3_change/inputs.sha
	$(call eco_run,3_change,export START_DIR=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/2_difference/shamal_eq_scan.v \
	    TAKE_NETLIST='$(ECO_TAKE_NETLIST)'; $(call PNR_RUN,flow/eco/change.tcl,top_eco_change))

eco-change: $(ECO_BUILD)/3_change/shamal_eq.odb

# ============================================================================
# Hand-off
# ============================================================================

ECO_FINAL := $(ECO_BUILD)/final

$(ECO_FINAL)/shamal_eq.odb: $(ECO_BUILD)/3_change/shamal_eq.odb
	@mkdir -p $(@D)
	@for kind in odb def v spef; do cp $(ECO_BUILD)/3_change/shamal_eq.$$kind $(@D)/; done

$(ECO_FINAL)/shamal_eq.gds: $(ECO_FINAL)/shamal_eq.odb flow/tile/stream.py flow/top/merge.py
	{ python3 flow/tile/stream.py --def $(ECO_FINAL)/shamal_eq.def --technology $(TILE_KLAYOUT_TECH) \
	    --lef $(TOP_LEF_FILES) --cells $(TILE_GDS_FILES) $(TOP_TILE_GDS) --out $@ \
	    && python3 flow/top/merge.py --gds $@; } \
	    > $(ECO_FINAL)/stream.log 2>&1 || { tail -n 20 $(ECO_FINAL)/stream.log; rm -f $@; exit 1; }

# The abstract is written again and must equal the release's: the ECO
# keeps the outline, pins and blockages.
$(ECO_BUILD)/lef/shamal_eq.lef: $(ECO_FINAL)/shamal_eq.odb flow/top/lef.tcl
	$(call eco_run,lef,export PREVIOUS_DIR=$(ECO_FINAL); $(call PNR_RUN,flow/top/lef.tcl,top_lef))
	@cmp -s $@ $(TOP_BUILD)/lef/shamal_eq.lef || { echo "eco1: the slice's LEF differs from the release's"; exit 1; }

$(ECO_FINAL)/shamal_eq.png: $(ECO_FINAL)/shamal_eq.odb flow/top/picture.tcl
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(ECO_FINAL)/shamal_eq.def PICTURE=$@ \
	    PICTURE_RESOLUTION=$(TOP_FINAL_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(ECO_FINAL)/picture.log 2>&1

# Timing views and mode constraints of the changed slice, by the release's
# rules in a folder of the ECO
ECO_VIEW_SETTINGS = VIEWS_TOP_FINAL=$(ECO_FINAL) VIEWS_TOP_DIR=$(ECO_FINAL) VIEWS_STAGE=../eco1/handoff

eco-views: $(ECO_FINAL)/shamal_eq.odb
	$(MAKE) --no-print-directory top-timing-views $(ECO_FINAL)/shamal_eq_func.sdc $(ECO_FINAL)/shamal_eq_shift.sdc \
	    $(ECO_VIEW_SETTINGS)

eco-final: $(ECO_FINAL)/shamal_eq.odb $(ECO_FINAL)/shamal_eq.gds $(ECO_BUILD)/lef/shamal_eq.lef $(ECO_FINAL)/shamal_eq.png
	$(MAKE) --no-print-directory eco-views

eco-clean:
	rm -rf $(ECO_BUILD)

# ============================================================================
# Own checks of the changed slice
# ============================================================================

# The project's own checks, by the release's rules, on the changed top over
# the release's tile: scan shift through every chain, the four-state reset
# run of the patched RTL, flat timing at SS and FF, idle power, SLVT shares,
# equivalence with the patched RTL (the release's netlist must fail it) and
# the slice's views against the routed slice. Each writes under build/eco1.
ECO_SIGNOFF := build/signoff/shamal_eq_eco1

ECO_CHECK_SETTINGS = CHECK_BUILD=$(ECO_BUILD)/checks CHECK_TOP_NETLIST=$(ECO_FINAL)/shamal_eq.v \
    CHECK_SLICE_DESIGN=designs/shamal_eq_eco1.json CHECK_RTL_ROOT=$(ECO_SOURCE) \
    CHECK_VT_DESIGNS='$(TILE_BUILD)/final/eq_tile.def $(ECO_FINAL)/shamal_eq.def' \
    FLAT_BUILD=$(ECO_BUILD)/flat POWER_BUILD=$(ECO_BUILD)/power FLAT_FINAL_shamal_eq=$(ECO_FINAL) \
    FLAT_SIGNOFF_shamal_eq=$(ECO_SIGNOFF) POWER_BENCH=$(ECO_SOURCE)/tb/shamal_eq_tb.sv \
    POWER_CASE_DIR=$(ECO_SOURCE)/tests/cases \
    EQUIV_SLICE_BUILD=$(ECO_BUILD)/checks/equiv_slice EQUIV_SLICE_NETLIST=$(ECO_FINAL)/shamal_eq.v \
    EQUIV_SLICE_RTL='$(ECO_RTL)' EQUIV_SLICE_HINTS=$(ECO_BUILD)/1_synth/stages \
    EQUIV_SLICE_FAULT_NETLIST=$(TOP_BUILD)/final/shamal_eq.v \
    $(ECO_VIEW_SETTINGS)

ECO_CHECKS := check-reset check-reset-fault check-scan-top check-scan-top-fault check-flat check-flat-fault \
    check-flat-port-fault check-idle-power check-idle-power-fault power-corners power-groups check-vt \
    check-equiv-slice check-equiv-slice-fault check-views check-views-fault check-views-wire-fault

.PHONY: eco-checks

# Every check runs, also after a failure, and the last line counts them.
eco-checks: eco-final
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED $$check (eco1)"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
