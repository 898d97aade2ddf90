# ----------------------------------------------------------------------------
# checks.mk: reset, scan and threshold voltage checks
# ----------------------------------------------------------------------------

ifndef sim_run
include tools/sim.mk
endif
ifndef TILE_BUILD
include flow/tile.mk
endif
ifndef TOP_BUILD
include flow/top.mk
endif
ifndef EQUIV
include tools/equiv.mk
endif

CHECK_BUILD      ?= $(GRADE_BUILD)/checks
CHECK_SIM_CACHE  ?= $(CHECK_BUILD)/sim-cache
CHECK_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_ICG_MODEL  := $(CHECK_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The specification's limit on the SLVT share at each level
CHECK_VT_LIMIT_PCT := 32
CHECK_VT_DESIGNS   ?= $(TILE_BUILD)/6_place/eq_tile.def $(TOP_BUILD)/4_place/shamal_eq.def

check_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: check-own check-reset check-reset-fault check-scan-tile check-scan-fault check-scan-top check-scan-top-fault check-vt check-vt-fault

check-own: check-reset check-reset-fault check-scan-tile check-scan-fault check-vt check-vt-fault check-equiv check-equiv-fault

# Each target keeps its own compiled work, so that they can run side by side.
check-reset check-reset-fault check-scan-tile check-scan-fault: SIM_CACHE = $(CHECK_SIM_CACHE)/$@

# A run passes only when the simulator exits 0 and the testbench prints its
# pass line. A run on a planted fault expects FAIL, and then passes only when
# the testbench fails.
# $(1) file list, $(2) top, $(3) log, $(4) PASS or FAIL, $(5) plusargs
define check_sim
	@mkdir -p $(dir $(3)) $(SIM_CACHE)
	@start=$$(date +%s); \
	$(call sim_run,$(1),$(2),$(5)) > $(3) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^[A-Z]+ (PASS|FAIL) ' $(3) | tail -n 1); \
	if [ -z "$$verdict" ]; then tail -n 20 $(3); echo "$(2): no verdict, see $(3)"; exit 1; fi; \
	echo "$$verdict ($$seconds s)"; \
	case "$(4)/$$status/$$verdict" in \
	  PASS/0/*" PASS "*) ;; \
	  FAIL/[1-9]*/*" FAIL "*) grep -m 3 -E '^[A-Z]+ [^PF]' $(3) || true ;; \
	  *) grep -m 10 -E '^[A-Z]+ [^PF]' $(3) || true; exit 1 ;; \
	esac
endef

# ============================================================================
# Four-state reset simulation
# ============================================================================

CHECK_RESET := $(CHECK_BUILD)/reset

$(CHECK_RESET)/reset_x_tb.f: design.json tests/reset/reset_x_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_ICG_MODEL) $(call check_design_files,design.json) tests/reset/reset_x_tb.sv > $@

$(CHECK_RESET)/tile_reset_x_tb.f: designs/eq_tile.json tests/reset/tile_reset_x_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_ICG_MODEL) $(call check_design_files,designs/eq_tile.json) tests/reset/tile_reset_x_tb.sv > $@

check-reset: $(CHECK_RESET)/reset_x_tb.f $(CHECK_RESET)/tile_reset_x_tb.f
	$(call check_sim,$(CHECK_RESET)/reset_x_tb.f,reset_x_tb,$(CHECK_RESET)/slice.log,PASS)
	$(call check_sim,$(CHECK_RESET)/tile_reset_x_tb.f,tile_reset_x_tb,$(CHECK_RESET)/tile.log,PASS)

# The same testbenches on a copy of the RTL with two resets taken out. This
# target passes only when both fail.
CHECK_RESET_FAULT := $(CHECK_BUILD)/reset_fault

check-reset-fault: $(CHECK_RESET)/reset_x_tb.f $(CHECK_RESET)/tile_reset_x_tb.f
	@rm -rf $(CHECK_RESET_FAULT)
	@mkdir -p $(CHECK_RESET_FAULT)
	@cp -r rtl $(CHECK_RESET_FAULT)/
	@patch -s -d $(CHECK_RESET_FAULT) -p1 < tests/reset/reset_fault.patch
	@sed 's#^rtl/#$(CHECK_RESET_FAULT)/rtl/#' $(CHECK_RESET)/reset_x_tb.f > $(CHECK_RESET_FAULT)/reset_x_tb.f
	@sed 's#^rtl/#$(CHECK_RESET_FAULT)/rtl/#' $(CHECK_RESET)/tile_reset_x_tb.f > $(CHECK_RESET_FAULT)/tile_reset_x_tb.f
	$(call check_sim,$(CHECK_RESET_FAULT)/reset_x_tb.f,reset_x_tb,$(CHECK_RESET_FAULT)/slice.log,FAIL)
	$(call check_sim,$(CHECK_RESET_FAULT)/tile_reset_x_tb.f,tile_reset_x_tb,$(CHECK_RESET_FAULT)/tile.log,FAIL)
	@echo "check-reset-fault: the reset check caught the planted fault at both levels"

# ============================================================================
# Scan shift simulation
# ============================================================================

CHECK_SCAN        := $(CHECK_BUILD)/scan
CHECK_TILE_CHAINS := $(TILE_BUILD)/6_place/scan_chains.tsv

$(CHECK_SCAN)/kit_cells.v: tests/scan/kit_cells.py
	@mkdir -p $(@D)
	python3 tests/scan/kit_cells.py --models $(CHECK_KIT_MODELS) --output $@

# Chain lengths from the flow's chain table, as plusargs
$(CHECK_SCAN)/tile_lengths.txt: $(TILE_BUILD)/6_place/eq_tile.odb
	@mkdir -p $(@D)
	@awk -F'\t' 'NR > 1 { flops[$$1]++ } END { for (chain in flops) printf "+length%d=%d\n", chain, flops[chain] }' \
	    $(CHECK_TILE_CHAINS) | sort > $@

check-scan-tile: $(CHECK_SCAN)/kit_cells.v $(CHECK_SCAN)/tile_lengths.txt
	@printf '%s\n' $(CHECK_SCAN)/kit_cells.v $(TILE_BUILD)/6_place/eq_tile.v tests/scan/tile_scan_tb.sv > $(CHECK_SCAN)/tile_scan_tb.f
	$(call check_sim,$(CHECK_SCAN)/tile_scan_tb.f,tile_scan_tb,$(CHECK_SCAN)/tile.log,PASS,$$(cat $(CHECK_SCAN)/tile_lengths.txt))

# The same testbench on a netlist copy in which one flop of chain 3 is
# bypassed. This target passes only when the scan check fails.
CHECK_SCAN_FAULT := $(CHECK_BUILD)/scan_fault

check-scan-fault: $(CHECK_SCAN)/kit_cells.v $(CHECK_SCAN)/tile_lengths.txt
	@rm -rf $(CHECK_SCAN_FAULT)
	@mkdir -p $(CHECK_SCAN_FAULT)
	@python3 tests/scan/break_chain.py --netlist $(TILE_BUILD)/6_place/eq_tile.v --chains $(CHECK_TILE_CHAINS) \
	    --chain 3 --position 200 --output $(CHECK_SCAN_FAULT)/eq_tile.v
	@printf '%s\n' $(CHECK_SCAN)/kit_cells.v $(CHECK_SCAN_FAULT)/eq_tile.v tests/scan/tile_scan_tb.sv > $(CHECK_SCAN_FAULT)/tile_scan_tb.f
	$(call check_sim,$(CHECK_SCAN_FAULT)/tile_scan_tb.f,tile_scan_tb,$(CHECK_SCAN_FAULT)/tile.log,FAIL,$$(cat $(CHECK_SCAN)/tile_lengths.txt))
	@echo "check-scan-fault: the scan check caught the broken chain"

# ============================================================================
# Slice scan shift simulation
# ============================================================================

# The slice check reads the routed netlists, which the continuous
# integration flow does not build, so it is not part of check-own.
CHECK_SCAN_TOP       := $(CHECK_BUILD)/scan_top
CHECK_SCAN_TOP_FAULT := $(CHECK_SCAN_TOP)/fault
CHECK_TOP_NETLIST    ?= $(TOP_BUILD)/final/shamal_eq.v
CHECK_TILE_NETLIST   := $(TILE_BUILD)/final/eq_tile.v

check-scan-top check-scan-top-fault: SIM_CACHE = $(CHECK_SCAN_TOP)/sim-cache/$@

# Chain lengths and polarity traced through the top and tile netlists, as
# plusargs, with a table of every flop's place in its chain
$(CHECK_SCAN_TOP)/chains.txt: tests/scan/trace_chains.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@mkdir -p $(@D)
	python3 tests/scan/trace_chains.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	    --top shamal_eq --models $(CHECK_KIT_MODELS) --plusargs $@ --table $(CHECK_SCAN_TOP)/chains.tsv \
	    --report $(CHECK_SCAN_TOP)/chains.rpt

check-scan-top: $(CHECK_SCAN)/kit_cells.v $(CHECK_SCAN_TOP)/chains.txt
	@printf '%s\n' $(CHECK_SCAN)/kit_cells.v $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) tests/scan/slice_scan_tb.sv \
	    > $(CHECK_SCAN_TOP)/slice_scan_tb.f
	$(call check_sim,$(CHECK_SCAN_TOP)/slice_scan_tb.f,slice_scan_tb,$(CHECK_SCAN_TOP)/slice.log,PASS,$$(cat $(CHECK_SCAN_TOP)/chains.txt))

# The same testbench on a copy of the top netlist in which one flop of
# chain 33 is bypassed, with the lengths of the intact chains. This target
# passes only when the scan check fails.
check-scan-top-fault: $(CHECK_SCAN)/kit_cells.v $(CHECK_SCAN_TOP)/chains.txt
	@rm -rf $(CHECK_SCAN_TOP_FAULT)
	@mkdir -p $(CHECK_SCAN_TOP_FAULT)
	@python3 tests/scan/break_chain.py --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_SCAN_TOP)/chains.tsv \
	    --chain 33 --position 100 --output $(CHECK_SCAN_TOP_FAULT)/shamal_eq.v
	@printf '%s\n' $(CHECK_SCAN)/kit_cells.v $(CHECK_TILE_NETLIST) $(CHECK_SCAN_TOP_FAULT)/shamal_eq.v \
	    tests/scan/slice_scan_tb.sv > $(CHECK_SCAN_TOP_FAULT)/slice_scan_tb.f
	$(call check_sim,$(CHECK_SCAN_TOP_FAULT)/slice_scan_tb.f,slice_scan_tb,$(CHECK_SCAN_TOP_FAULT)/slice.log,FAIL,$$(cat $(CHECK_SCAN_TOP)/chains.txt))
	@echo "check-scan-top-fault: the slice scan check caught the bypassed flop"

# ============================================================================
# Threshold voltage shares
# ============================================================================

# The DEFs are written with the placed databases.
check-vt: $(TILE_BUILD)/6_place/eq_tile.odb $(TOP_BUILD)/4_place/shamal_eq.odb
	python3 tests/checks/vt_share.py --limit $(CHECK_VT_LIMIT_PCT) --lef $(TILE_LEF_FILES) -- $(CHECK_VT_DESIGNS)

# The same check with a limit of 10%, under the share of both placed levels.
# This target passes only when the check fails.
check-vt-fault: $(TILE_BUILD)/6_place/eq_tile.odb $(TOP_BUILD)/4_place/shamal_eq.odb
	@if python3 tests/checks/vt_share.py --limit 10 --lef $(TILE_LEF_FILES) -- $(CHECK_VT_DESIGNS); then \
	    echo "check-vt-fault: the check passed a share over 10%"; exit 1; \
	fi
	@echo "check-vt-fault: the SLVT check caught the shares over 10%"
