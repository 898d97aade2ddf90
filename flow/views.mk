# ----------------------------------------------------------------------------
# views.mk: slice timing views, mode constraints and their check
# ----------------------------------------------------------------------------

ifndef TOP_BUILD
include flow/top.mk
endif

# The hand-off files lie beside each level's final database, and the
# sessions that write them in a folder of the level's build. A trial run
# can point all three elsewhere.
VIEWS_TILE_DIR ?= $(TILE_BUILD)/final
VIEWS_TOP_DIR  ?= $(TOP_BUILD)/final
VIEWS_STAGE    ?= handoff

# Every session here takes four threads.
VIEWS_THREADS := 4

VIEWS_TILE_FINAL := $(TILE_BUILD)/final
VIEWS_TOP_FINAL  := $(TOP_BUILD)/final
VIEWS_TOP_STAGE  := $(TOP_BUILD)/$(VIEWS_STAGE)
VIEWS_TILE_STAGE := $(TILE_BUILD)/$(VIEWS_STAGE)

# Liberty of one corner at the top, the tiles through their own view
views_top_libs = $(strip $(call tile_corner_libs,$(1)) $(TOP_VIEWS)/eq_tile_$(1).lib)

VIEWS_TOP_INPUTS = $(VIEWS_TOP_FINAL)/shamal_eq.odb $(VIEWS_TOP_FINAL)/shamal_eq.spef $(TOP_COMMON)

.PHONY: top-timing-views handoff-sdc check-views check-views-fault check-views-wire-fault

# ============================================================================
# Slice timing views
# ============================================================================

VIEWS_CORNERS := SS TT FF

# The view and its check read the constraints of shift mode, which cut no
# port path. Those of func mode cut the scan inputs at the tiles, which the
# view must still carry. Written from either mode, the views agreed to
# 0.01 ps.
TOP_VIEW_MODE := shift

# One session for each corner. The view is copied out of the session's
# folder once the session has passed.
define views_top_rule
$(VIEWS_TOP_STAGE)/shamal_eq_$(1)/inputs.sha: $(VIEWS_TOP_FINAL)/shamal_eq.odb $(TOP_VIEWS)/eq_tile_$(1).lib \
    $(TILE_MENDED_LIBS) FORCE
	$$(call top_stamp,$(VIEWS_TOP_INPUTS) $(call views_top_libs,$(1)) flow/top/views.tcl,$(TOP_KIT) VIEW_MODE)

$(VIEWS_TOP_DIR)/shamal_eq_$(1).lib: $(VIEWS_TOP_STAGE)/shamal_eq_$(1)/inputs.sha
	$$(call top_run,$(VIEWS_STAGE)/shamal_eq_$(1),,export THREADS=$(VIEWS_THREADS) VIEW_CORNER=$(1) \
	    SIGNOFF_MODE=$(TOP_VIEW_MODE) FINAL_DIR=$(VIEWS_TOP_FINAL) LIB_FILES='$(call views_top_libs,$(1))'; \
	    $$(call PNR_RUN,flow/top/views.tcl,top_views))
	@mkdir -p $$(@D)
	@cp $(VIEWS_TOP_STAGE)/shamal_eq_$(1)/shamal_eq_$(1).lib $$@
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_rule,$(corner))))

top-timing-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_DIR)/shamal_eq_$(corner).lib)

# ============================================================================
# Constraints of each mode
# ============================================================================

# Both levels' constraints as the timer reads them on the routed layout,
# one session for each level and mode. The budgets' reference registers
# are found at the slow corner.
VIEWS_MODES      := func shift
VIEWS_SDC_CORNER := SS

define views_sdc_rule
$(VIEWS_TILE_STAGE)/eq_tile_$(1)/inputs.sha: $(VIEWS_TILE_FINAL)/eq_tile.odb $(TILE_MENDED_LIBS) FORCE
	$$(call tile_stamp,$(VIEWS_TILE_FINAL)/eq_tile.odb $(VIEWS_TILE_FINAL)/eq_tile.spef \
	    $(call tile_corner_libs,$(VIEWS_SDC_CORNER)) $(TILE_COMMON) flow/mode_sdc.tcl,$(TILE_KIT))

$(VIEWS_TILE_DIR)/eq_tile_$(1).sdc: $(VIEWS_TILE_STAGE)/eq_tile_$(1)/inputs.sha
	$$(call tile_run,$(VIEWS_STAGE)/eq_tile_$(1),,export THREADS=$(VIEWS_THREADS) SIGNOFF_MODE=$(1) \
	    FINAL_DIR=$(VIEWS_TILE_FINAL) LIB_FILES='$(strip $(call tile_corner_libs,$(VIEWS_SDC_CORNER)))'; \
	    $$(call PNR_RUN,flow/mode_sdc.tcl,views))
	@mkdir -p $$(@D)
	@cp $(VIEWS_TILE_STAGE)/eq_tile_$(1)/eq_tile_$(1).sdc $$@

$(VIEWS_TOP_STAGE)/shamal_eq_$(1)/inputs.sha: $(VIEWS_TOP_FINAL)/shamal_eq.odb \
    $(TOP_VIEWS)/eq_tile_$(VIEWS_SDC_CORNER).lib $(TILE_MENDED_LIBS) FORCE
	$$(call top_stamp,$(VIEWS_TOP_INPUTS) $(call views_top_libs,$(VIEWS_SDC_CORNER)) flow/mode_sdc.tcl,$(TOP_KIT))

$(VIEWS_TOP_DIR)/shamal_eq_$(1).sdc: $(VIEWS_TOP_STAGE)/shamal_eq_$(1)/inputs.sha
	$$(call top_run,$(VIEWS_STAGE)/shamal_eq_$(1),,export THREADS=$(VIEWS_THREADS) SIGNOFF_MODE=$(1) \
	    FINAL_DIR=$(VIEWS_TOP_FINAL) LIB_FILES='$(call views_top_libs,$(VIEWS_SDC_CORNER))'; \
	    $$(call PNR_RUN,flow/mode_sdc.tcl,top_views))
	@mkdir -p $$(@D)
	@cp $(VIEWS_TOP_STAGE)/shamal_eq_$(1)/shamal_eq_$(1).sdc $$@
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(mode))))

handoff-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_TILE_DIR)/eq_tile_$(mode).sdc \
    $(VIEWS_TOP_DIR)/shamal_eq_$(mode).sdc)

# ============================================================================
# Check of the views against the routed slice
# ============================================================================

# The routed slice is timed at its ports in a session of each corner, the
# tiles through their views, and compared with the slice's view of that
# corner. Outputs carry the constraints' load. A difference over the limit
# fails the check, as does a port or an arc that one side lacks.
# Clock-to-output also fails when it is optimistic by more than the
# tolerance, which covers the interpolation between the load points of the
# view's tables.
VIEWS_CHECK_CORNERS    := SS FF
VIEWS_CHECK_LIMIT      ?= 5
VIEWS_OUTPUT_TOLERANCE ?= 1
TOP_PORT_LOAD          := 10
VIEWS_PORTS_SCRIPT     := tests/views/slice_ports.tcl

define views_ports_rule
$(VIEWS_TOP_STAGE)/ports_$(1)/inputs.sha: $(VIEWS_TOP_FINAL)/shamal_eq.odb $(TOP_VIEWS)/eq_tile_$(1).lib \
    $(TILE_MENDED_LIBS) FORCE
	$$(call top_stamp,$(VIEWS_TOP_INPUTS) $(call views_top_libs,$(1)) $(VIEWS_PORTS_SCRIPT),$(TOP_KIT) VIEW_MODE PORT_LOAD)

$(VIEWS_TOP_STAGE)/ports_$(1)/ports.tsv: $(VIEWS_TOP_STAGE)/ports_$(1)/inputs.sha
	$$(call top_run,$(VIEWS_STAGE)/ports_$(1),,export THREADS=$(VIEWS_THREADS) SIGNOFF_MODE=$(TOP_VIEW_MODE) \
	    PORT_LOAD=$(TOP_PORT_LOAD) FINAL_DIR=$(VIEWS_TOP_FINAL) LIB_FILES='$(call views_top_libs,$(1))'; \
	    $$(call PNR_RUN,$(VIEWS_PORTS_SCRIPT),top_views))
endef

$(foreach corner,$(VIEWS_CHECK_CORNERS),$(eval $(call views_ports_rule,$(corner))))

# views_compare(corner, view, folder): the comparison, whose exit tells the
# verdict
views_compare = python3 tests/views/compare_view.py --corner $(1) --view $(2) \
    --ports $(VIEWS_TOP_STAGE)/ports_$(1)/ports.tsv --load $(TOP_PORT_LOAD) --limit $(VIEWS_CHECK_LIMIT) \
    --tolerance $(VIEWS_OUTPUT_TOLERANCE) \
    --stamps $(VIEWS_TOP_STAGE)/shamal_eq_$(1)/inputs.sha $(VIEWS_TOP_STAGE)/ports_$(1)/inputs.sha \
    --table $(3)/compare_$(1).tsv --report $(3)/compare_$(1).txt

# Every corner is compared, also after a failure.
check-views: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_TOP_DIR)/shamal_eq_$(corner).lib \
    $(VIEWS_TOP_STAGE)/ports_$(corner)/ports.tsv)
	@passed=0; failed=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	    if $(call views_compare,$$corner,$(VIEWS_TOP_DIR)/shamal_eq_$$corner.lib,$(VIEWS_TOP_STAGE)/ports_$$corner); \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    echo; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same comparison on a copy of the slow view in which the first figure
# of din_valid's first arc, its hold at zero slew, is raised to 999 ps.
# This target passes only when the check fails on that arc.
VIEWS_FAULT := $(VIEWS_TOP_STAGE)/fault

check-views-fault: $(VIEWS_TOP_DIR)/shamal_eq_SS.lib $(VIEWS_TOP_STAGE)/ports_SS/ports.tsv
	@mkdir -p $(VIEWS_FAULT)
	@sed '/pin("din_valid")/,/values(/ s/values("[-0-9.]*/values("999/' $< > $(VIEWS_FAULT)/shamal_eq_SS.lib
	@! cmp -s $< $(VIEWS_FAULT)/shamal_eq_SS.lib || { echo "$<: no arc of din_valid to change"; exit 1; }
	@if $(call views_compare,SS,$(VIEWS_FAULT)/shamal_eq_SS.lib,$(VIEWS_FAULT)); then \
	    echo "check-views-fault: the check missed the changed arc"; exit 1; \
	fi
	@grep -qE '^  overall .* din_valid ' $(VIEWS_FAULT)/compare_SS.txt \
	    || { echo "check-views-fault: the check failed, but not on the changed arc"; exit 1; }
	@echo "check-views-fault: the view check caught the changed arc of din_valid"

# The same comparison on a copy of the slow view whose outputs have lost
# their pin capacitance, which holds each output's routed wire inside the
# slice. A timer then reads every clock-to-output table at the load
# outside alone, without the wire. This target passes only when the check
# fails on a clock-to-output kind.
VIEWS_WIRE_FAULT := $(VIEWS_TOP_STAGE)/wire_fault
VIEWS_OUTPUT_PIN := /direction : output;/,/^    \}/

check-views-wire-fault: $(VIEWS_TOP_DIR)/shamal_eq_SS.lib $(VIEWS_TOP_STAGE)/ports_SS/ports.tsv
	@mkdir -p $(VIEWS_WIRE_FAULT)
	@sed -E -e '$(VIEWS_OUTPUT_PIN) s/^(\s*(rise_|fall_)?capacitance : )[0-9.]+/\10/' \
	    -e '$(VIEWS_OUTPUT_PIN) s/^(\s*(rise|fall)_capacitance_range \()[0-9.]+, [0-9.]+/\10, 0/' \
	    $< > $(VIEWS_WIRE_FAULT)/shamal_eq_SS.lib
	@! cmp -s $< $(VIEWS_WIRE_FAULT)/shamal_eq_SS.lib || { echo "$<: no output pin capacitance to remove"; exit 1; }
	@if $(call views_compare,SS,$(VIEWS_WIRE_FAULT)/shamal_eq_SS.lib,$(VIEWS_WIRE_FAULT)); then \
	    echo "check-views-wire-fault: the check missed the outputs' wire"; exit 1; \
	fi
	@grep -qE '^  output_(max|min): ' $(VIEWS_WIRE_FAULT)/compare_SS.txt \
	    || { echo "check-views-wire-fault: the check failed, but not on clock-to-output"; exit 1; }
	@echo "check-views-wire-fault: the view check caught the outputs' wire left out"

# ============================================================================
# Abstracts against release 1.4
# ============================================================================

# Both grades keep the outlines, pins and pin order of release 1.4. The
# fault moves the tile's clock pin by one track, which must fail.
LEF_REFERENCE := flow/reference

.PHONY: check-lef check-lef-fault

check-lef: $(TILE_BUILD)/final/eq_tile.lef $(TOP_BUILD)/lef/shamal_eq.lef
	python3 flow/lef_pins.py $(TILE_BUILD)/final/eq_tile.lef --reference $(LEF_REFERENCE)/eq_tile_1.4.pins
	python3 flow/lef_pins.py $(TOP_BUILD)/lef/shamal_eq.lef --reference $(LEF_REFERENCE)/shamal_eq_1.4.pins

check-lef-fault: $(TILE_BUILD)/final/eq_tile.lef
	@mkdir -p $(CHECK_BUILD)/lef_fault
	@sed '/^  PIN clk$$/,/^  END clk$$/s/RECT  40.8 0 40.824 0.084/RECT  40.944 0 40.968 0.084/' \
	    $(TILE_BUILD)/final/eq_tile.lef > $(CHECK_BUILD)/lef_fault/eq_tile.lef
	@! cmp -s $(TILE_BUILD)/final/eq_tile.lef $(CHECK_BUILD)/lef_fault/eq_tile.lef
	@if python3 flow/lef_pins.py $(CHECK_BUILD)/lef_fault/eq_tile.lef \
	    --reference $(LEF_REFERENCE)/eq_tile_1.4.pins > $(CHECK_BUILD)/lef_fault/report.txt 2>&1; then \
	    echo "check-lef-fault: a moved clock pin passed"; exit 1; fi
	@grep -q 'only in .*pin clk INPUT SIGNAL M5 40.9440' $(CHECK_BUILD)/lef_fault/report.txt
	@echo "check-lef-fault: the abstract check caught the tile's clock pin moved by one track"
