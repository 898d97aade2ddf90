# ----------------------------------------------------------------------------
# sim.mk: every testbench case in the simulator and Verilator
# ----------------------------------------------------------------------------
# Run from the project root, for example: make -f tb/sim.mk -j 4 bench

ifndef sim_run
include tools/sim.mk
endif

BENCH_BUILD          ?= $(GRADE_BUILD)/bench
BENCH_CASE_DIR       ?= $(GRADE_CASE_DIR)
BENCH_PERIOD_NS      ?= $(GRADE_PERIOD_NS)
BENCH_KIT_CELLS      ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR            ?= verilator
BENCH_VERILATOR_JOBS ?= 2

# ----------------------------------------------------------------------------
# Sources and cases
# ----------------------------------------------------------------------------
bench_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

BENCH_SLICE_RTL ?= $(call bench_design_files,design.json)
BENCH_TILE_RTL  ?= $(call bench_design_files,designs/eq_tile.json)

BENCH_CASES       := $(patsubst $(BENCH_CASE_DIR)/%/info.hex,%,$(wildcard $(BENCH_CASE_DIR)/*/info.hex))
BENCH_TILE_CASES  := $(filter tile_%,$(BENCH_CASES))
BENCH_SLICE_CASES := $(filter-out tile_%,$(BENCH_CASES))

BENCH_PLUSARGS = +case_dir=$(BENCH_CASE_DIR) +case=$(1) +period_ns=$(BENCH_PERIOD_NS)

BENCH_SIM_RESULTS := $(BENCH_SLICE_CASES:%=$(BENCH_BUILD)/sim/shamal_eq_tb/%.result) \
                     $(BENCH_TILE_CASES:%=$(BENCH_BUILD)/sim/eq_tile_tb/%.result)
BENCH_VERILATOR_RESULTS := $(BENCH_SLICE_CASES:%=$(BENCH_BUILD)/verilator/shamal_eq_tb/%.result) \
                           $(BENCH_TILE_CASES:%=$(BENCH_BUILD)/verilator/eq_tile_tb/%.result)

.PHONY: bench bench-sim bench-verilator bench-clean FORCE

bench: bench-sim bench-verilator

# An empty case folder fails too, since then nothing was checked.
define bench_summary
	@cat $(1) /dev/null; \
	passed=$$(cat $(1) /dev/null | grep -c '^PASS'); \
	failed=$$(cat $(1) /dev/null | grep -c '^FAIL'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

bench-sim: $(BENCH_SIM_RESULTS)
	$(call bench_summary,$^)

bench-verilator: $(BENCH_VERILATOR_RESULTS)
	$(call bench_summary,$^)

bench-clean:
	rm -rf $(BENCH_BUILD)/sim $(BENCH_BUILD)/verilator $(BENCH_BUILD)/*.f

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/shamal_eq_tb.f: $(BENCH_KIT_CELLS) $(BENCH_SLICE_RTL) tb/shamal_eq_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(BENCH_BUILD)/eq_tile_tb.f: $(BENCH_KIT_CELLS) $(BENCH_TILE_RTL) tb/eq_tile_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run never stops make. Its .result line holds the verdict, which is a pass
# only when the run exits 0 and its last BENCH line is BENCH PASS.
define bench_run
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	$(1) > $(@:.result=.log) 2>&1; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@:.result=.log) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then result=PASS; else result=FAIL; fi; \
	printf '%s %s %s %s.%03d\n' $$result $(2) $(3) $$((milliseconds / 1000)) $$((milliseconds % 1000)) > $@
endef

$(BENCH_BUILD)/sim/shamal_eq_tb/%.result: $(BENCH_BUILD)/shamal_eq_tb.f FORCE
	$(call bench_run,$(call sim_run,$<,shamal_eq_tb,$(call BENCH_PLUSARGS,$*)),sim/shamal_eq_tb,$*)

$(BENCH_BUILD)/sim/eq_tile_tb/%.result: $(BENCH_BUILD)/eq_tile_tb.f FORCE
	$(call bench_run,$(call sim_run,$<,eq_tile_tb,$(call BENCH_PLUSARGS,$*)),sim/eq_tile_tb,$*)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
BENCH_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_VERILATOR_JOBS)

define bench_verilate
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(1) --Mdir $(@D) -f $< -o V$(1) > $(@D)/build.log 2>&1 || \
	  { tail -n 30 $(@D)/build.log; exit 1; }
endef

$(BENCH_BUILD)/verilator/shamal_eq_tb/Vshamal_eq_tb: $(BENCH_BUILD)/shamal_eq_tb.f
	$(call bench_verilate,shamal_eq_tb)

$(BENCH_BUILD)/verilator/eq_tile_tb/Veq_tile_tb: $(BENCH_BUILD)/eq_tile_tb.f
	$(call bench_verilate,eq_tile_tb)

$(BENCH_BUILD)/verilator/shamal_eq_tb/%.result: $(BENCH_BUILD)/verilator/shamal_eq_tb/Vshamal_eq_tb FORCE
	$(call bench_run,$< +verilator+quiet $(call BENCH_PLUSARGS,$*),verilator/shamal_eq_tb,$*)

$(BENCH_BUILD)/verilator/eq_tile_tb/%.result: $(BENCH_BUILD)/verilator/eq_tile_tb/Veq_tile_tb FORCE
	$(call bench_run,$< +verilator+quiet $(call BENCH_PLUSARGS,$*),verilator/eq_tile_tb,$*)

FORCE:
