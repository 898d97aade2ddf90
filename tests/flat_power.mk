# ----------------------------------------------------------------------------
# flat_power.mk: flat timing and skew, idle against full power
# ----------------------------------------------------------------------------

ifndef TOP_BUILD
include flow/top.mk
endif
ifndef FLAT_RUN
include tools/flat.mk
endif

FLAT_BUILD    ?= $(GRADE_BUILD)/flat
POWER_BUILD   ?= $(GRADE_BUILD)/power
SIGNOFF_BUILD ?= build/signoff

# Timing at the slow and fast corners, power at the typical one
FLAT_CORNERS := SS FF
POWER_CORNER := TT

.PHONY: check-flat check-flat-fault check-flat-port-fault check-idle-power check-idle-power-fault check-idle-clocks check-idle-clocks-fault check-idle-hold check-idle-hold-fault

.PRECIOUS: $(FLAT_BUILD)/%/database.sha $(FLAT_BUILD)/%/netlist.v $(FLAT_BUILD)/%/parasitics.spef \
    $(FLAT_BUILD)/timed/%.v $(FLAT_BUILD)/liberty/%.lib $(POWER_BUILD)/%/activity.vcd

# ============================================================================
# Level netlists and parasitics
# ============================================================================

# Each level is read from the netlist and parasitics that the sign-off
# command leaves after a finished whole run of that level, else from those
# of the flow's final stage, else from the final or placed layout. A routed
# layout is extracted here and a placed one estimated.
FLAT_LEVELS           := eq_tile shamal_eq
FLAT_FINAL_eq_tile    := $(TILE_BUILD)/final
FLAT_FINAL_shamal_eq  := $(TOP_BUILD)/final
FLAT_PLACED_eq_tile   := $(TILE_BUILD)/6_place/eq_tile.odb
FLAT_PLACED_shamal_eq := $(TOP_BUILD)/4_place/shamal_eq.odb

# Each level's sign-off run
FLAT_SIGNOFF_eq_tile   ?= $(SIGNOFF_BUILD)/eq_tile$(GRADE_SUFFIX)
FLAT_SIGNOFF_shamal_eq ?= $(SIGNOFF_BUILD)/shamal_eq$(GRADE_SUFFIX)

flat_signoff  = $(and $(wildcard $(FLAT_SIGNOFF_$(1))/report.json),$(wildcard $(FLAT_SIGNOFF_$(1))/layout/final.v))
flat_flow     = $(and $(wildcard $(FLAT_FINAL_$(1))/$(1).v),$(wildcard $(FLAT_FINAL_$(1))/$(1).spef))
flat_source   = $(if $(call flat_signoff,$(1)),signoff,$(if $(call flat_flow,$(1)),flow,views))
flat_database = $(firstword $(wildcard $(FLAT_FINAL_$(1))/$(1).odb $(FLAT_FINAL_$(1))/$(1).def $(FLAT_PLACED_$(1))))

# Netlist, parasitics at a corner, and their origin, for each source
flat_netlist_signoff = $(FLAT_SIGNOFF_$(1))/layout/final.v
flat_netlist_flow    = $(FLAT_FINAL_$(1))/$(1).v
flat_netlist_views   = $(FLAT_BUILD)/$(1)/netlist.v
flat_spef_signoff    = $(FLAT_SIGNOFF_$(1))/parasitics/$(2).spef
flat_spef_flow       = $(FLAT_FINAL_$(1))/$(1).spef
flat_spef_views      = $(FLAT_BUILD)/$(1)/parasitics.spef
flat_wires_signoff   = extracted by the sign-off command
flat_wires_flow      = extracted by the flow
flat_wires_views     = $$(cat $(FLAT_BUILD)/$(1)/wires.txt)

# Each level's source is chosen once, as make starts, since sign-off runs
# and the flow may write new files meanwhile.
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_SOURCE_$(level) := $(call flat_source,$(level))))

# flat_netlist(level), flat_spef(level, corner), flat_wires(level)
flat_netlist = $(call flat_netlist_$(FLAT_SOURCE_$(1)),$(1))
flat_spef    = $(call flat_spef_$(FLAT_SOURCE_$(1)),$(1),$(2))
flat_wires   = $(1) $(call flat_wires_$(FLAT_SOURCE_$(1)),$(1))

FLAT_WIRES = $(call flat_wires,eq_tile); $(call flat_wires,shamal_eq)

# The views are made again when the layout's content changes, not when it
# is only touched.
$(FLAT_BUILD)/%/database.sha: FORCE
	@mkdir -p $(@D)
	@test -n "$(call flat_database,$*)" || { echo "$*: no final or placed layout"; exit 1; }
	@sha256sum $(call flat_database,$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLAT_BUILD)/%/parasitics.spef: $(FLAT_BUILD)/%/netlist.v ;

$(FLAT_BUILD)/%/netlist.v: $(FLAT_BUILD)/%/database.sha tests/flat/level_views.tcl
	@echo "$*: netlist and parasitics of $(call flat_database,$*)"
	@export LIB_FILES='$(strip $(TILE_LIB_FILES))' LEF_FILES='$(strip $(TOP_LEF_FILES))' \
	    PLATFORM_DIR=$(TILE_PLATFORM_DIR) LEVEL_DATABASE=$(call flat_database,$*) \
	    LEVEL_NETLIST=$@ LEVEL_SPEF=$(@D)/parasitics.spef LEVEL_NOTE=$(@D)/wires.txt; \
	$(call FLAT_RUN,tests/flat/level_views.tcl,$(@D)) > $(@D)/views.log 2>&1 \
	    || { tail -n 20 $(@D)/views.log; exit 1; }

# Copies of the chosen netlists and parasitics, made again only when their
# content changes. Every run reads the copies, so that a level that the flow
# or a sign-off run writes meanwhile cannot mix two layouts.
FLAT_INPUT := $(FLAT_BUILD)/input

define flat_copy_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@
endef

$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_copy_rule,$(FLAT_INPUT)/$(level).v,$(call flat_netlist,$(level)))))
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS) $(POWER_CORNER), \
    $(eval $(call flat_copy_rule,$(FLAT_INPUT)/$(level)_$(corner).spef,$(call flat_spef,$(level),$(corner))))))

# Taps, fillers and decaps have no timing view and are left out of the
# netlists that the timer links.
FLAT_TIMED := $(FLAT_BUILD)/timed

$(FLAT_TIMED)/%.v: $(FLAT_INPUT)/%.v
	@mkdir -p $(@D)
	@sed -E '/^ *(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$$/d' $< > $@

# ============================================================================
# Flat timing and skew
# ============================================================================

FLAT_MODES           := func shift
FLAT_THREADS         := 3
FLAT_SKEW_LIMIT_PS   := 100
FLAT_FAULT_PERIOD_PS := 700
FLAT_FAULT_EAST_PS   := 800

# The timer passes no rising edge through the kit's clock gate while its
# enable or test enable is held at 1, as scan_en is in shift mode, and the
# registers behind it would go untimed. Copies of the sequential libraries
# drop the condition of that arc, as the sign-off command's own timing does.
FLAT_LIBERTY := $(FLAT_BUILD)/liberty
flat_libs = $(foreach lib,$(call top_corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib)))

$(FLAT_LIBERTY)/%.lib: $(TILE_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	@! cmp -s $< $@ || { echo "$<: no clock gate arc to change"; exit 1; }

FLAT_RUNS   := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
FLAT_INPUTS  = $(FLAT_TIMED)/eq_tile.v $(FLAT_TIMED)/shamal_eq.v \
    $(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT_INPUT)/$(level)_$(corner).spef)) \
    $(foreach corner,$(FLAT_CORNERS),$(call flat_libs,$(corner))) \
    tests/flat/flat_timing.tcl tests/flat/slice_design.tcl tools/flat.mk

# One session for each corner and mode. The folder's name ends in
# CORNER_MODE, and a run writes its report whatever its verdict.
FLAT_SESSION_SDC = $(TOP_SDC_FILE)

# corner and mode of a session, from its folder's name
flat_corner = $(firstword $(subst _, ,$(notdir $*)))
flat_mode   = $(lastword $(subst _, ,$(notdir $*)))

$(FLAT_BUILD)/%/report.txt: $(FLAT_INPUTS) $(TOP_SDC_FILE)
	@mkdir -p $(@D)
	@echo "flat timing: $(flat_corner) $(flat_mode)"
	@start=$$(date +%s); \
	export FLAT_CORNER=$(flat_corner) SIGNOFF_MODE=$(flat_mode) FLAT_SDC=$(FLAT_SESSION_SDC) FLAT_REPORT=$@ \
	    FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT_PS) FLAT_THREADS=$(FLAT_THREADS) FLAT_WIRES="$(FLAT_WIRES)" \
	    FLAT_TILE_FROM=$(call flat_netlist,eq_tile) FLAT_TOP_FROM=$(call flat_netlist,shamal_eq) \
	    SLICE_LIB_FILES='$(strip $(call flat_libs,$(flat_corner)))' \
	    SLICE_TILE_NETLIST=$(FLAT_TIMED)/eq_tile.v SLICE_TOP_NETLIST=$(FLAT_TIMED)/shamal_eq.v \
	    SLICE_TILE_SPEF=$(FLAT_INPUT)/eq_tile_$(flat_corner).spef SLICE_TOP_SPEF=$(FLAT_INPUT)/shamal_eq_$(flat_corner).spef; \
	$(call FLAT_RUN,tests/flat/flat_timing.tcl,$(@D)) > $(@D)/log.txt 2>&1 \
	    || { tail -n 20 $(@D)/log.txt; rm -f $@; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(@D)/seconds.txt

FLAT_REPORTS := $(FLAT_RUNS:%=$(FLAT_BUILD)/%/report.txt)

check-flat: $(FLAT_REPORTS)
	@for report in $^; do cat $$report; echo "($$(cat $$(dirname $$report)/seconds.txt) s)"; echo; done
	@passed=$$(cat $^ | grep -c '^FLAT PASS'); failed=$$(cat $^ | grep -c '^FLAT FAIL'); \
	echo "check-flat: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $^)

# The same check on a copy of the top's constraints with a core period of
# 700 ps. This target passes only when the check fails on setup.
FLAT_FAULT_SDC    := $(FLAT_BUILD)/fault/shamal_eq.sdc
FLAT_FAULT_REPORT := $(FLAT_BUILD)/fault/SS_func/report.txt

$(FLAT_FAULT_SDC): $(TOP_SDC_FILE)
	@mkdir -p $(@D)
	@sed -E 's/(set core_period +)\[dict get .*\]$$/\1$(FLAT_FAULT_PERIOD_PS)/' $< > $@
	@grep -q 'set core_period *$(FLAT_FAULT_PERIOD_PS)$$' $@ || { echo "$<: no core period to change"; exit 1; }

$(FLAT_FAULT_REPORT): $(FLAT_FAULT_SDC)
$(FLAT_FAULT_REPORT): FLAT_SESSION_SDC = $(FLAT_FAULT_SDC)

check-flat-fault: $(FLAT_FAULT_REPORT)
	@cat $<
	@grep -qE '^setup +\S+ +\S+ +\S+ +FAIL' $< && grep -q '^FLAT FAIL' $< \
	    || { echo "check-flat-fault: the check missed the tighter period"; exit 1; }
	@echo "check-flat-fault: the flat check caught the tighter period"

# The same check on a copy of the top's constraints with an east output
# budget of 800 ps in func mode, which no output register can meet, and the
# paths between registers as they are. This target passes only when the
# check fails on the ports alone and names a dout_ port as the worst end.
FLAT_PORT_FAULT_SDC    := $(FLAT_BUILD)/port_fault/shamal_eq.sdc
FLAT_PORT_FAULT_REPORT := $(FLAT_BUILD)/port_fault/SS_func/report.txt

$(FLAT_PORT_FAULT_SDC): $(TOP_SDC_FILE)
	@mkdir -p $(@D)
	@sed -E 's/^( +east_out +)[0-9]+ +[0-9]+$$/\1$(FLAT_FAULT_EAST_PS) $(FLAT_FAULT_EAST_PS)/' $< > $@
	@grep -qE '^ +east_out +$(FLAT_FAULT_EAST_PS) +$(FLAT_FAULT_EAST_PS)$$' $@ \
	    || { rm -f $@; echo "$<: no east output budget to change"; exit 1; }

$(FLAT_PORT_FAULT_REPORT): $(FLAT_PORT_FAULT_SDC)
$(FLAT_PORT_FAULT_REPORT): FLAT_SESSION_SDC = $(FLAT_PORT_FAULT_SDC)

check-flat-port-fault: $(FLAT_PORT_FAULT_REPORT)
	@cat $<
	@grep -qE '^setup all +\S+ +\S+ +\S+ +FAIL' $< && grep -q '^FLAT FAIL' $< \
	    || { echo "check-flat-port-fault: the check missed the east output budget"; exit 1; }
	@grep -qE '^setup +\S+ +\S+ +\S+ +PASS' $< \
	    || { echo "check-flat-port-fault: the paths between registers failed too"; exit 1; }
	@grep -qE '^setup path +\S+ ps +\S+ to dout_' $< \
	    || { echo "check-flat-port-fault: the worst path does not end at an east output"; exit 1; }
	@echo "check-flat-port-fault: the flat check caught the east output budget"

# ============================================================================
# Idle power against full load
# ============================================================================

# The whole slice runs at gate level, the top's netlist over every tile's
# netlist: the bench's workload case for full load, the idle stimulus for
# idle. Power is taken at the typical corner over a window of each dump.
POWER_LIMIT_PCT   := 15
POWER_PERIOD_PS   := $(GRADE_PERIOD_PS)
POWER_PERIOD_NS   := $(GRADE_PERIOD_NS)
POWER_FULL_FROM   := 4000
POWER_FULL_CYCLES := 1000
POWER_IDLE_CYCLES := 4500
POWER_THREADS     := 3
POWER_SIM_SECONDS := 1800
POWER_SIM_CACHE   ?= $(POWER_BUILD)/sim-cache
POWER_KIT_CELLS   := $(POWER_BUILD)/kit_cells.v
POWER_NETLISTS    := $(FLAT_INPUT)/eq_tile.v $(FLAT_INPUT)/shamal_eq.v

$(POWER_KIT_CELLS): tests/scan/kit_cells.py
	@mkdir -p $(@D)
	@python3 tests/scan/kit_cells.py --models $(TILE_PLATFORM_DIR)/verilog/stdcell --output $@

$(POWER_BUILD)/%/activity.vcd: SIM_CACHE = $(POWER_SIM_CACHE)

# $(1) sources, $(2) top, $(3) plusargs, $(4) line that ends a good run
define power_sim
	@mkdir -p $(@D) $(SIM_CACHE)
	@printf '%s\n' $(1) > $(@D)/files.f
	@echo "power: $(2) on the gate-level slice"
	@start=$$(date +%s); \
	timeout $(POWER_SIM_SECONDS) $(call power_sim_run,$(@D)/files.f,$(2),$(3) +vcd=$@.part) > $(@D)/sim.log 2>&1; \
	status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(@D)/sim_seconds.txt; \
	if [ $$status -ne 0 ] || ! grep -q '$(4)' $(@D)/sim.log; then \
	    tail -n 20 $(@D)/sim.log; echo "power: the $(2) run failed"; rm -f $@.part; exit 1; \
	fi
	@mv $@.part $@
endef

# The workload runs whole and is compared with the model, so the netlists
# are checked too. The dump opens at POWER_FULL_FROM, within the sustained
# adaptation of the case.
POWER_BENCH      ?= tb/shamal_eq_tb.sv
POWER_CASE_DIR   ?= $(GRADE_CASE_DIR)
POWER_FULL_FILES = $(POWER_KIT_CELLS) rtl/common/eq_pkg.sv $(POWER_NETLISTS) $(POWER_BENCH) tests/power/workload_dump.sv
POWER_FULL_ARGS  = +case_dir=$(POWER_CASE_DIR) +case=workload +period_ns=$(POWER_PERIOD_NS) +dump_from=$(POWER_FULL_FROM)
POWER_IDLE_FILES = $(POWER_KIT_CELLS) $(POWER_NETLISTS) tests/power/idle_tb.sv

$(POWER_BUILD)/full/activity.vcd: $(POWER_FULL_FILES) $(POWER_CASE_DIR)/workload/core_in.hex
	$(call power_sim,$(POWER_FULL_FILES),workload_dump,$(POWER_FULL_ARGS),^BENCH PASS)

$(POWER_BUILD)/idle/activity.vcd: $(POWER_IDLE_FILES)
	$(call power_sim,$(POWER_IDLE_FILES),idle_tb,+cycles=$(POWER_IDLE_CYCLES),^IDLE DONE)

# The planted fault holds scan_en high through the idle window, which opens
# every clock gate.
$(POWER_BUILD)/fault/activity.vcd: $(POWER_IDLE_FILES)
	$(call power_sim,$(POWER_IDLE_FILES),idle_tb,+cycles=$(POWER_IDLE_CYCLES) +gates_open,^IDLE DONE)

# Power of one dump. Each run's dump scope and window length are set below.
POWER_INPUTS = $(FLAT_TIMED)/eq_tile.v $(FLAT_TIMED)/shamal_eq.v \
    $(FLAT_INPUT)/eq_tile_$(POWER_CORNER).spef $(FLAT_INPUT)/shamal_eq_$(POWER_CORNER).spef $(TOP_SDC_FILE) \
    tests/power/slice_power.tcl tests/flat/slice_design.tcl tools/flat.mk

$(POWER_BUILD)/full/power.json:  POWER_SCOPE  = workload_dump/bench/dut
$(POWER_BUILD)/full/power.json:  POWER_CYCLES = $(POWER_FULL_CYCLES)
$(POWER_BUILD)/idle/power.json:  POWER_SCOPE  = idle_tb/dut
$(POWER_BUILD)/idle/power.json:  POWER_CYCLES = $(POWER_IDLE_CYCLES)
$(POWER_BUILD)/fault/power.json: POWER_SCOPE  = idle_tb/dut
$(POWER_BUILD)/fault/power.json: POWER_CYCLES = $(POWER_IDLE_CYCLES)

$(POWER_BUILD)/%/power.json: $(POWER_BUILD)/%/activity.vcd $(POWER_INPUTS)
	@echo "power: $* at $(POWER_CORNER)"
	@export POWER_THREADS=$(POWER_THREADS) POWER_FOLDER=$(@D) POWER_DESIGN_SCRIPT=tests/flat/slice_design.tcl \
	    SLICE_LIB_FILES='$(strip $(call top_corner_libs,$(POWER_CORNER)))' \
	    SLICE_TILE_NETLIST=$(FLAT_TIMED)/eq_tile.v SLICE_TOP_NETLIST=$(FLAT_TIMED)/shamal_eq.v \
	    SLICE_TILE_SPEF=$(FLAT_INPUT)/eq_tile_$(POWER_CORNER).spef SLICE_TOP_SPEF=$(FLAT_INPUT)/shamal_eq_$(POWER_CORNER).spef \
	    POWER_SDC=$(TOP_SDC_FILE) POWER_SCOPE=$(POWER_SCOPE) POWER_VCD=$< \
	    POWER_CYCLES=$(POWER_CYCLES) POWER_PERIOD_PS=$(POWER_PERIOD_PS); \
	$(call FLAT_RUN,tests/power/slice_power.tcl,$(@D)) > $(@D)/power.log 2>&1 \
	    || { tail -n 20 $(@D)/power.log; rm -f $@; exit 1; }

POWER_SIMULATED = the whole slice at gate level (shamal_eq over 16 eq_tile netlists): \
    the workload case for full load, the idle stimulus for idle

# power_ratio(idle run folder): the comparison, whose exit tells the verdict
power_ratio = python3 tests/power/idle_ratio.py --full $(POWER_BUILD)/full --idle $(1) --limit $(POWER_LIMIT_PCT) \
    --corner $(POWER_CORNER) --simulated "$(strip $(POWER_SIMULATED))" --wires "$(FLAT_WIRES)" --report $(1)/report.txt

check-idle-power: $(POWER_BUILD)/full/power.json $(POWER_BUILD)/idle/power.json
	@$(call power_ratio,$(POWER_BUILD)/idle)

# The idle run with every clock gate held open. This target passes only
# when the power check fails.
check-idle-power-fault: $(POWER_BUILD)/full/power.json $(POWER_BUILD)/fault/power.json
	@if $(call power_ratio,$(POWER_BUILD)/fault); then \
	    echo "check-idle-power-fault: the check missed the open clock gates"; exit 1; \
	fi
	@echo "check-idle-power-fault: the power check caught the open clock gates"

# Registers clocked at idle, in every tile and in the top, against the groups
# that the plan (section 5) keeps clocked. A register group behind a clock
# gate that opens at idle passes the power limit, so it is held here.
IDLE_CLOCKS_TILE_SCOPES := $(foreach row,0 1 2 3,$(foreach column,0 1 2 3,idle_tb.dut.u_tile_r$(row)_c$(column)))
IDLE_CLOCKS_TILE_ALLOW  := valid_q[] coef_wr_q grad_rd_q grad_en_q u_gradient.slot_q[] spare_flops
IDLE_CLOCKS_TOP_ALLOW   := core_rst core_rst_stage ring_rst ring_rst_stage tile_rst[] u_core_reset_sync.* \
    u_ring_reset_sync.* u_strap_sync.* u_core_side.* u_ring_side.* u_sweep.* u_engine_?.coef_wr \
    u_engine_?.grad_read u_engine_?.gradient_valid u_engine_?.prefetch_select[] \
    u_engine_?.u_broadcast.bc_out_valid u_engine_?.u_broadcast.capture_valid u_input_port.sample_valid \
    u_output_port.dout_valid spare_flops

# idle_clocks(run folder, level, scopes, allowed groups, report)
idle_clocks = python3 tests/power/idle_clocks.py --vcd $(1)/activity.vcd --window $(1)/window.txt \
    --netlist $(FLAT_INPUT)/$(2).v --module $(2) $(foreach scope,$(3),--scope $(scope)) \
    $(foreach group,$(4),--allow '$(group)') --period-ps $(POWER_PERIOD_PS) --report $(5)

check-idle-clocks: $(POWER_BUILD)/idle/power.json tests/power/idle_clocks.py
	@$(call idle_clocks,$(POWER_BUILD)/idle,eq_tile,$(IDLE_CLOCKS_TILE_SCOPES),$(IDLE_CLOCKS_TILE_ALLOW),$(POWER_BUILD)/idle/clocks_eq_tile.txt)
	@$(call idle_clocks,$(POWER_BUILD)/idle,shamal_eq,idle_tb.dut,$(IDLE_CLOCKS_TOP_ALLOW),$(POWER_BUILD)/idle/clocks_shamal_eq.txt)

# The same check on the idle run with every clock gate held open must fail.
check-idle-clocks-fault: $(POWER_BUILD)/fault/power.json tests/power/idle_clocks.py
	@if $(call idle_clocks,$(POWER_BUILD)/fault,eq_tile,$(IDLE_CLOCKS_TILE_SCOPES),$(IDLE_CLOCKS_TILE_ALLOW),$(POWER_BUILD)/fault/clocks_eq_tile.txt) > /dev/null; then \
	    echo "check-idle-clocks-fault: the check missed the open clock gates"; exit 1; \
	fi
	@echo "check-idle-clocks-fault: the check caught $$(grep -c 'is clocked at idle' $(POWER_BUILD)/fault/clocks_eq_tile.txt) tile register groups clocked at idle"

# Tile signals that change at idle, on the RTL of the whole slice with every
# level dumped. Clock nets aside, nothing in a tile may change at idle. The
# planted fault ties the store counter's enable high, a mutant that changes
# no output and no clocked group, only the counter's toggling.
IDLE_HOLD_BUILD  := $(POWER_BUILD)/idle_rtl
IDLE_HOLD_CYCLES := 1000
IDLE_HOLD_FILES   = $(BENCH_KIT_CELLS) $(BENCH_SLICE_RTL) tests/power/idle_tb.sv
IDLE_HOLD_FAULT  := $(IDLE_HOLD_BUILD)/fault/eq_tile.sv

$(IDLE_HOLD_BUILD)/%/activity.vcd: SIM_CACHE = $(IDLE_HOLD_BUILD)/sim-cache

# idle_hold_sim(file list): the RTL idle run into the target's dump
define idle_hold_sim
	@mkdir -p $(@D) $(SIM_CACHE)
	@printf '%s\n' $(1) > $(@D)/files.f
	@echo "power: idle_tb on the RTL slice, $(@D)"
	@$(call sim_run,$(@D)/files.f,idle_tb,+cycles=$(IDLE_HOLD_CYCLES) +dump_all +vcd=$@.part) > $(@D)/sim.log 2>&1 \
	    && grep -q '^IDLE DONE' $(@D)/sim.log || { tail -n 20 $(@D)/sim.log; echo "power: the RTL idle run failed"; exit 1; }
	@mv $@.part $@
endef

$(IDLE_HOLD_BUILD)/good/activity.vcd: $(IDLE_HOLD_FILES)
	$(call idle_hold_sim,$(IDLE_HOLD_FILES))

$(IDLE_HOLD_FAULT): rtl/tile/eq_tile.sv
	@mkdir -p $(@D)
	@sed 's/(|valid_q\[3:1\])/(1'"'"'b1)/' $< > $@
	@! cmp -s $< $@

$(IDLE_HOLD_BUILD)/fault/activity.vcd: $(IDLE_HOLD_FILES) $(IDLE_HOLD_FAULT)
	$(call idle_hold_sim,$(subst rtl/tile/eq_tile.sv,$(IDLE_HOLD_FAULT),$(IDLE_HOLD_FILES)))

idle_hold = python3 tests/power/idle_hold.py --vcd $(1)/activity.vcd --tiles idle_tb.dut.u_tile_ --report $(1)/report.txt

check-idle-hold: $(IDLE_HOLD_BUILD)/good/activity.vcd tests/power/idle_hold.py
	@$(call idle_hold,$(IDLE_HOLD_BUILD)/good)

check-idle-hold-fault: $(IDLE_HOLD_BUILD)/fault/activity.vcd tests/power/idle_hold.py
	@if $(call idle_hold,$(IDLE_HOLD_BUILD)/fault) > /dev/null; then \
	    echo "check-idle-hold-fault: the check missed the store counter turning at idle"; exit 1; \
	fi
	@echo "check-idle-hold-fault: the check caught the store counter at idle: $$(grep 'signals change' $(IDLE_HOLD_BUILD)/fault/report.txt), first $$(awk '/^ +[0-9]+  / {print $$2; exit}' $(IDLE_HOLD_BUILD)/fault/report.txt)"

# ============================================================================
# Full load, idle and leakage at every corner
# ============================================================================

# The same two dumps priced at the slow, typical and fast corners, each
# with that corner's parasitics of both levels. The typical figures are
# those of the idle check above.
POWER_REPORT_CORNERS := SS TT FF
POWER_OTHER_CORNERS  := $(filter-out $(POWER_CORNER),$(POWER_REPORT_CORNERS))

# power_corner_rule(run, corner)
define power_corner_rule
$(POWER_BUILD)/$(1)_$(2)/power.json: $(POWER_BUILD)/$(1)/activity.vcd $(FLAT_TIMED)/eq_tile.v $(FLAT_TIMED)/shamal_eq.v \
    $(FLAT_INPUT)/eq_tile_$(2).spef $(FLAT_INPUT)/shamal_eq_$(2).spef $(TOP_SDC_FILE) \
    tests/power/slice_power.tcl tests/flat/slice_design.tcl tools/flat.mk
	@mkdir -p $$(@D)
	@echo "power: $(1) at $(2)"
	@export POWER_THREADS=$(POWER_THREADS) POWER_FOLDER=$$(@D) POWER_DESIGN_SCRIPT=tests/flat/slice_design.tcl \
	    SLICE_LIB_FILES='$$(strip $$(call top_corner_libs,$(2)))' \
	    SLICE_TILE_NETLIST=$(FLAT_TIMED)/eq_tile.v SLICE_TOP_NETLIST=$(FLAT_TIMED)/shamal_eq.v \
	    SLICE_TILE_SPEF=$(FLAT_INPUT)/eq_tile_$(2).spef SLICE_TOP_SPEF=$(FLAT_INPUT)/shamal_eq_$(2).spef \
	    POWER_SDC=$(TOP_SDC_FILE) POWER_SCOPE=$$(POWER_SCOPE_$(1)) POWER_VCD=$(POWER_BUILD)/$(1)/activity.vcd \
	    POWER_CYCLES=$$(POWER_CYCLES_$(1)) POWER_PERIOD_PS=$(POWER_PERIOD_PS); \
	$$(call FLAT_RUN,tests/power/slice_power.tcl,$$(@D)) > $$(@D)/power.log 2>&1 \
	    || { tail -n 20 $$(@D)/power.log; rm -f $$@; exit 1; }
endef

POWER_SCOPE_full  := workload_dump/bench/dut
POWER_SCOPE_idle  := idle_tb/dut
POWER_CYCLES_full := $(POWER_FULL_CYCLES)
POWER_CYCLES_idle := $(POWER_IDLE_CYCLES)

$(foreach run,full idle,$(foreach corner,$(POWER_OTHER_CORNERS),$(eval $(call power_corner_rule,$(run),$(corner)))))

power_corner_folder = $(POWER_BUILD)/$(1)$(if $(filter $(2),$(POWER_CORNER)),,_$(2))
POWER_CORNER_RESULTS := $(foreach run,full idle,$(foreach corner,$(POWER_REPORT_CORNERS), \
    $(call power_corner_folder,$(run),$(corner))/power.json))

.PHONY: power-corners

# The slice's power at every corner, then full-load power by group at every
# corner (below): tables, which fail on a missing or unread figure.
power-corners: $(POWER_CORNER_RESULTS)
	@python3 tests/power/corner_table.py --report $(POWER_BUILD)/corners.txt \
	    --simulated "$(strip $(POWER_SIMULATED))" --wires "$(FLAT_WIRES)" \
	    $(foreach corner,$(POWER_REPORT_CORNERS),--corner $(corner) \
	    $(call power_corner_folder,full,$(corner)) $(call power_corner_folder,idle,$(corner)))
	@echo
	@python3 tests/power/load_groups.py --report $(POWER_BUILD)/load_groups.txt --tolerance-pct $(POWER_TILES_TOL_PCT) \
	    --period-ns $(POWER_PERIOD_NS) --tile-netlist $(FLAT_INPUT)/eq_tile.v --top-netlist $(FLAT_INPUT)/shamal_eq.v \
	    --tile-signoff $(POWER_TILE_SIGNOFF) --case '$(POWER_TILE_CASE)' --typical $(POWER_CORNER) \
	    --simulated "the whole slice at gate level (shamal_eq over 16 eq_tile netlists) on the workload case" \
	    --wires "$(FLAT_WIRES)" \
	    $(foreach corner,$(POWER_REPORT_CORNERS),--corner $(corner) $(call power_tiles_folder,bench,$(corner)) \
	    $(call power_tiles_folder,slice,$(corner)) $(call power_corner_folder,full,$(corner)))

# ============================================================================
# Power by group
# ============================================================================

# Each level's power by group and its registers' clock edges and changes,
# from the tables and activity of its last sign-off run. The tile's is the
# run that the tile power check reads.
POWER_GROUP_LEVELS := eq_tile shamal_eq
power_group_netlist = $(FLAT_FINAL_$(1))/$(1).v
power_group_signoff_eq_tile   = $(POWER_TILE_SIGNOFF)
power_group_signoff_shamal_eq = $(FLAT_SIGNOFF_shamal_eq)

.PHONY: power-groups

power-groups:
	@mkdir -p $(POWER_BUILD)
	@$(foreach level,$(POWER_GROUP_LEVELS), \
	    python3 tests/power/power_groups.py --instances $(power_group_signoff_$(level))/power/instances.tsv \
	        --activity $(power_group_signoff_$(level))/activity/activity.tcl --netlist $(call power_group_netlist,$(level)) \
	        --period-ns $(POWER_PERIOD_NS) --title "$(level): power by group at TT on the sign-off workload" \
	        --report $(POWER_BUILD)/groups_$(level).txt > /dev/null || exit 1;)
	@echo "power-groups: $(foreach level,$(POWER_GROUP_LEVELS),$(POWER_BUILD)/groups_$(level).txt)"

# ============================================================================
# Tile power in the slice against the tile's own run
# ============================================================================

# Sign-off counts every tile at the power of its own bench run. The full-load
# dump is priced again here cell by cell, and one tile netlist is priced
# alone, on its bench's rates and on each tile's scope of the same dump, so
# that the difference splits by tile, by group and into activity and the
# tile's surroundings. The tile's sign-off run must price the full-load
# case. The case's rates of words, coefficient writes and gradient reads
# and the toggles of its sample bus must lie within 2% of every tile's in
# the slice, and sign-off's figure within 3% of the mean tile alone.
POWER_TILES_BUILD    ?= $(POWER_BUILD)/tiles
POWER_TILES_TOL_PCT  := 0.1
POWER_CASE_RATE_PCT  := 2
POWER_CASE_POWER_PCT := 3
POWER_TILE_CASE      ?= $(TILE_ACTIVITY_CASE)
POWER_TILE_NAMES     := $(foreach row,0 1 2 3,$(foreach column,0 1 2 3,u_tile_r$(row)_c$(column)))
POWER_TILE_SIGNOFF   ?= $(FLAT_SIGNOFF_eq_tile)
POWER_TOP_SIGNOFF     = $(FLAT_SIGNOFF_shamal_eq)
POWER_TILE_SCRIPTS   := tests/power/tile_alone.tcl tests/power/power_tables.tcl tools/flat.mk
POWER_SLICE_SCRIPTS  := tests/power/slice_instances.tcl tests/power/slice_power.tcl tests/power/power_tables.tcl \
    tests/flat/slice_design.tcl tools/flat.mk

# Runs at the slow and fast corners go to folders named with the corner,
# those at the typical corner to plain ones.
power_tiles_folder = $(POWER_TILES_BUILD)/$(1)$(if $(filter $(2),$(POWER_CORNER)),,_$(2))

# slice_instances_rule(corner): the full-load dump cell by cell
define slice_instances_rule
$(call power_tiles_folder,slice,$(1))/instances.tsv: $(POWER_BUILD)/full/activity.vcd $(FLAT_TIMED)/eq_tile.v \
    $(FLAT_TIMED)/shamal_eq.v $(FLAT_INPUT)/eq_tile_$(1).spef $(FLAT_INPUT)/shamal_eq_$(1).spef $(TOP_SDC_FILE) \
    $(POWER_SLICE_SCRIPTS)
	@mkdir -p $$(@D)
	@echo "power: full load cell by cell at $(1)"
	@export POWER_THREADS=$(POWER_THREADS) POWER_FOLDER=$$(@D) POWER_DESIGN_SCRIPT=tests/flat/slice_design.tcl \
	    SLICE_LIB_FILES='$$(strip $$(call top_corner_libs,$(1)))' \
	    SLICE_TILE_NETLIST=$(FLAT_TIMED)/eq_tile.v SLICE_TOP_NETLIST=$(FLAT_TIMED)/shamal_eq.v \
	    SLICE_TILE_SPEF=$(FLAT_INPUT)/eq_tile_$(1).spef SLICE_TOP_SPEF=$(FLAT_INPUT)/shamal_eq_$(1).spef \
	    POWER_SDC=$(TOP_SDC_FILE) POWER_SCOPE=$(POWER_SCOPE_full) POWER_VCD=$$< \
	    POWER_CYCLES=$(POWER_FULL_CYCLES) POWER_PERIOD_PS=$(POWER_PERIOD_PS); \
	$$(call FLAT_RUN,tests/power/slice_instances.tcl,$$(@D)) > $$(@D)/power.log 2>&1 \
	    || { tail -n 20 $$(@D)/power.log; rm -f $$@; exit 1; }
endef

$(foreach corner,$(POWER_REPORT_CORNERS),$(eval $(call slice_instances_rule,$(corner))))

# tile_alone_run(label, corner, tile sign-off run, activity settings)
define tile_alone_run
	@mkdir -p $(@D)
	@echo "power: eq_tile alone, $(1) at $(2)"
	@export POWER_THREADS=$(POWER_THREADS) POWER_FOLDER=$(@D) \
	    SLICE_LIB_FILES='$(strip $(call top_corner_libs,$(2)))' \
	    TILE_NETLIST=$(FLAT_TIMED)/eq_tile.v TILE_SPEF=$(FLAT_INPUT)/eq_tile_$(2).spef \
	    TILE_PORTS_SDC=$(3)/power/ports.sdc $(4); \
	$(call FLAT_RUN,tests/power/tile_alone.tcl,$(@D)) > $(@D)/power.log 2>&1 \
	    || { tail -n 20 $(@D)/power.log; rm -f $@; exit 1; }
endef

# tile_bench_rule(folder, corner, tile sign-off run): the tile alone on the
# rates that the sign-off run counted on its case
define tile_bench_rule
$(1)/instances.tsv: $(FLAT_TIMED)/eq_tile.v $(FLAT_INPUT)/eq_tile_$(2).spef $(3)/power/ports.sdc \
    $(3)/activity/activity.tcl $(POWER_TILE_SCRIPTS)
	$$(call tile_alone_run,bench rates,$(2),$(3),TILE_BENCH_ACTIVITY=$(3)/activity/activity.tcl)
endef

$(foreach corner,$(POWER_REPORT_CORNERS), \
    $(eval $(call tile_bench_rule,$(call power_tiles_folder,bench,$(corner)),$(corner),$(POWER_TILE_SIGNOFF))))

$(POWER_TILES_BUILD)/alone/%/instances.tsv: $(POWER_BUILD)/full/activity.vcd $(FLAT_TIMED)/eq_tile.v \
    $(FLAT_INPUT)/eq_tile_$(POWER_CORNER).spef $(POWER_TILE_SIGNOFF)/power/ports.sdc $(POWER_TILE_SCRIPTS)
	$(call tile_alone_run,$* of the full-load dump,$(POWER_CORNER),$(POWER_TILE_SIGNOFF), \
	    POWER_VCD=$< POWER_SCOPE=$(POWER_SCOPE_full)/$* POWER_CYCLES=$(POWER_FULL_CYCLES) POWER_PERIOD_PS=$(POWER_PERIOD_PS))

POWER_TILES_RUNS = $(POWER_TILES_BUILD)/slice/instances.tsv $(POWER_TILES_BUILD)/bench/instances.tsv \
    $(POWER_TILE_NAMES:%=$(POWER_TILES_BUILD)/alone/%/instances.tsv)

# tile_compare(slice instance table, tile sign-off run, its bench-rate run, report)
tile_compare = python3 tests/power/tile_compare.py --period-ns $(POWER_PERIOD_NS) --tolerance-pct $(POWER_TILES_TOL_PCT) \
    --case '$(POWER_TILE_CASE)' --rate-tolerance-pct $(POWER_CASE_RATE_PCT) --power-tolerance-pct $(POWER_CASE_POWER_PCT) \
    --tile-netlist $(FLAT_INPUT)/eq_tile.v --top-netlist $(FLAT_INPUT)/shamal_eq.v \
    --tile-signoff $(2) --top-signoff $(POWER_TOP_SIGNOFF) --bench $(3) --alone $(POWER_TILES_BUILD)/alone \
    --slice-instances $(1) --slice $(POWER_TILES_BUILD)/slice --full $(POWER_BUILD)/full/power.json --report $(4)

.PHONY: check-power-tiles check-power-tiles-fault check-power-tiles-case-fault

check-power-tiles: $(POWER_TILES_RUNS) tests/power/tile_compare.py tests/power/power_groups.py
	@$(call tile_compare,$(POWER_TILES_BUILD)/slice/instances.tsv,$(POWER_TILE_SIGNOFF),$(POWER_TILES_BUILD)/bench,$(POWER_TILES_BUILD)/report.txt)

# The planted fault leaves one tile out of the slice's table. This target
# passes only when the comparison fails.
POWER_TILES_FAULT := $(POWER_TILES_BUILD)/fault/instances.tsv

$(POWER_TILES_FAULT): $(POWER_TILES_BUILD)/slice/instances.tsv
	@mkdir -p $(@D)
	@grep -v '^u_tile_r2_c1/' $< > $@
	@! cmp -s $< $@ || { rm -f $@; echo "$<: no cell of u_tile_r2_c1 to leave out"; exit 1; }

check-power-tiles-fault: $(POWER_TILES_RUNS) $(POWER_TILES_FAULT) tests/power/tile_compare.py
	@rm -f $(POWER_TILES_BUILD)/fault/report.txt
	@if $(call tile_compare,$(POWER_TILES_FAULT),$(POWER_TILE_SIGNOFF),$(POWER_TILES_BUILD)/bench,$(POWER_TILES_BUILD)/fault/report.txt) > /dev/null; then \
	    echo "check-power-tiles-fault: the comparison missed the tile left out"; exit 1; \
	fi
	@grep -qE '^slice tiles +FAIL +cells missing in u_tile_r2_c1 ' $(POWER_TILES_BUILD)/fault/report.txt \
	    || { echo "check-power-tiles-fault: the comparison failed, but not on the tile left out"; exit 1; }
	@echo "check-power-tiles-fault: the comparison caught the tile left out: $$(grep -m1 FAIL $(POWER_TILES_BUILD)/fault/report.txt)"

# The second planted fault is the tile's old bench case, tile_xi: a power
# run of sign-off on it (the configurations take the case as a variable),
# priced alone as sign-off priced it. This target passes only when the
# comparison fails on the case's rates and on its power.
POWER_CASE_FAULT         := tile_xi
POWER_CASE_FAULT_SIGNOFF := $(SIGNOFF_BUILD)/eq_tile$(GRADE_SUFFIX)_$(POWER_CASE_FAULT)
POWER_CASE_FAULT_BUILD   := $(POWER_TILES_BUILD)/case_fault

$(POWER_CASE_FAULT_SIGNOFF)/activity/activity.tcl: signoff/eq_tile$(GRADE_SUFFIX).toml signoff/eq_tile.common.toml \
    $(wildcard $(GRADE_CASE_DIR)/$(POWER_CASE_FAULT)/*.hex)
	@echo "power: sign-off's power run of eq_tile on $(POWER_CASE_FAULT)"
	@mkdir -p $(POWER_CASE_FAULT_BUILD)
	@$(SIGNOFF) run signoff/eq_tile$(GRADE_SUFFIX).toml --only power -j $(POWER_THREADS) -D power_case=$(POWER_CASE_FAULT) \
	    --out $(POWER_CASE_FAULT_SIGNOFF) > $(POWER_CASE_FAULT_BUILD)/signoff.log 2>&1 \
	    || { tail -n 20 $(POWER_CASE_FAULT_BUILD)/signoff.log; exit 1; }
	@test -f $@ || { echo "$@: the power run wrote no activity"; exit 1; }

$(POWER_CASE_FAULT_SIGNOFF)/power/ports.sdc: $(POWER_CASE_FAULT_SIGNOFF)/activity/activity.tcl ;

$(eval $(call tile_bench_rule,$(POWER_CASE_FAULT_BUILD)/bench,$(POWER_CORNER),$(POWER_CASE_FAULT_SIGNOFF)))

check-power-tiles-case-fault: $(POWER_TILES_RUNS) $(POWER_CASE_FAULT_BUILD)/bench/instances.tsv tests/power/tile_compare.py
	@rm -f $(POWER_CASE_FAULT_BUILD)/report.txt
	@if $(call tile_compare,$(POWER_TILES_BUILD)/slice/instances.tsv,$(POWER_CASE_FAULT_SIGNOFF),$(POWER_CASE_FAULT_BUILD)/bench,$(POWER_CASE_FAULT_BUILD)/report.txt) > /dev/null; then \
	    echo "check-power-tiles-case-fault: the comparison missed the old case"; exit 1; \
	fi
	@for check in words writes reads 'sample bus' power; do \
	    grep -qE "^case $$check +FAIL " $(POWER_CASE_FAULT_BUILD)/report.txt \
	        || { echo "check-power-tiles-case-fault: the comparison failed, but not on the case's $$check"; exit 1; }; \
	done
	@echo "check-power-tiles-case-fault: the comparison caught the old case:"
	@grep -E '^(bench alone|case [a-z ]+) ' $(POWER_CASE_FAULT_BUILD)/report.txt

# ============================================================================
# Full-load power by group at every corner
# ============================================================================

# The tile alone on its sign-off case, the top's own cells and the whole
# slice in the full-load dump, by group, at the slow, typical and fast
# corners. power-corners prints this table after the slice's totals.
POWER_LOAD_GROUP_RUNS := $(foreach corner,$(POWER_REPORT_CORNERS), \
    $(call power_tiles_folder,bench,$(corner))/instances.tsv $(call power_tiles_folder,slice,$(corner))/instances.tsv)

power-corners: $(POWER_LOAD_GROUP_RUNS) tests/power/load_groups.py
