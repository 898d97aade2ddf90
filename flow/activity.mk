# ----------------------------------------------------------------------------
# activity.mk: dumps of each level's ports at work, for power
# ----------------------------------------------------------------------------

ifndef GRADE_BUILD
include flow/grade.mk
endif
ifndef sim_run
include tools/sim.mk
endif

# The run that sign-off prices power by, on the RTL, with a dump of the
# level's ports alone. Synthesis and the layout's repairs price switching
# power by the dump; sign-off's own figure comes from its run on the final
# netlist.
ACTIVITY_BUILD      ?= $(GRADE_BUILD)/activity
ACTIVITY_KIT_CELLS  ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ACTIVITY_PERIOD_NS  := $(GRADE_PERIOD_NS)
ACTIVITY_CASE_DIR   := $(GRADE_CASE_DIR)

activity_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The tile's workload is its full-load case, which sign-off takes for power.
# The dump spans the whole case, its reset and warm-up included.
TILE_ACTIVITY       := $(ACTIVITY_BUILD)/tile_ports.vcd
TILE_ACTIVITY_SCOPE := tile_ports_dump/bench/dut
TILE_ACTIVITY_CASE  := tile_load
TILE_ACTIVITY_FILES  = $(ACTIVITY_KIT_CELLS) $(call activity_design_files,designs/eq_tile.json) \
    tb/eq_tile_tb.sv tests/power/tile_ports_dump.sv

TOP_ACTIVITY        := $(ACTIVITY_BUILD)/slice_ports.vcd
TOP_ACTIVITY_SCOPE  := slice_ports_dump/bench/dut
TOP_ACTIVITY_CASE   := workload
TOP_ACTIVITY_FILES   = $(ACTIVITY_KIT_CELLS) $(call activity_design_files,design.json) \
    tb/shamal_eq_tb.sv tests/power/slice_ports_dump.sv

# $(1) sources, $(2) top, $(3) case
define activity_run
@mkdir -p $(@D)/$(2)
@printf '%s\n' $(1) > $(@D)/$(2)/files.f
@echo "activity: $(2), case $(3)"
@$(call sim_run,$(@D)/$(2)/files.f,$(2),+case_dir=$(ACTIVITY_CASE_DIR) +case=$(3) \
    +period_ns=$(ACTIVITY_PERIOD_NS) +vcd=$@.part) > $(@D)/$(2)/sim.log 2>&1 \
    && grep -q '^BENCH PASS' $(@D)/$(2)/sim.log \
    || { tail -n 20 $(@D)/$(2)/sim.log; rm -f $@.part; echo "activity: the $(2) run failed"; exit 1; }
@mv $@.part $@
endef

$(ACTIVITY_BUILD)/%.vcd: SIM_CACHE = $(ACTIVITY_BUILD)/sim-cache

$(TILE_ACTIVITY): $(TILE_ACTIVITY_FILES) $(wildcard $(ACTIVITY_CASE_DIR)/$(TILE_ACTIVITY_CASE)/*.hex)
	$(call activity_run,$(TILE_ACTIVITY_FILES),tile_ports_dump,$(TILE_ACTIVITY_CASE))

$(TOP_ACTIVITY): $(TOP_ACTIVITY_FILES) $(wildcard $(ACTIVITY_CASE_DIR)/$(TOP_ACTIVITY_CASE)/*.hex)
	$(call activity_run,$(TOP_ACTIVITY_FILES),slice_ports_dump,$(TOP_ACTIVITY_CASE))

.PHONY: activity
activity: $(TILE_ACTIVITY) $(TOP_ACTIVITY)
