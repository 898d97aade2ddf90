# ----------------------------------------------------------------------------
# equiv.mk: placed tile netlist proved against the tile RTL
# ----------------------------------------------------------------------------

# Included by the root Makefile and by tests/checks.mk, so it guards itself.
ifndef EQUIV

ifndef TILE_BUILD
include flow/tile.mk
endif

EQUIV          := eqcheck
EQUIV_BUILD    ?= build/checks/equiv
EQUIV_BUDGET_S := 1800
EQUIV_THREADS  := 3
EQUIV_NETLIST  := $(TILE_BUILD)/6_place/eq_tile.v

.PHONY: check-equiv

# The RTL ties scan_out to 0 and the netlist drives it from the chains, so the
# scan outputs come off the reference (gatesyn ref --remove-port) and off a
# copy of the netlist, and scan_en is held at 0. eqcheck refuses paths
# through links and inputs beside its job, so it runs in the real folder
# with every input one folder below. Only exit 0 is a pass, because exit 2
# (no answer) can hide a real difference.
check-equiv: $(TILE_BUILD)/6_place/eq_tile.odb
	@rm -rf $(EQUIV_BUILD)
	@mkdir -p $(EQUIV_BUILD)/inputs
	@start=$$(date +%s); \
	$(SYNTH) ref --top eq_tile $(addprefix --lib ,$(TILE_LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/inputs/reference.findings \
	    -o $(EQUIV_BUILD)/inputs/reference.v $(TILE_RTL) > $(EQUIV_BUILD)/reference.log 2>&1 \
	    || { tail -n 20 $(EQUIV_BUILD)/reference.log; exit 1; }; \
	python3 tools/equiv/equiv_job.py --dir $(EQUIV_BUILD) --top eq_tile \
	    --reference $(EQUIV_BUILD)/inputs/reference.v \
	    --findings $(EQUIV_BUILD)/inputs/reference.findings \
	    --netlist $(EQUIV_NETLIST) --hints $(TILE_BUILD)/1_synth/stages \
	    $(addprefix --lib ,$(TILE_LIB_FILES)) --clock clk --constant scan_en=0 --remove-port scan_out \
	    --budget-s $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) || exit 1; \
	cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	    echo "EQUIV PASS eq_tile: placed netlist equal to the RTL with scan_en held at 0 ($$seconds s)"; \
	else \
	    tail -n 20 run.log; \
	    echo "EQUIV FAIL eq_tile: no proof of the placed netlist against the RTL, exit $$status ($$seconds s)"; \
	fi; \
	exit $$status

endif
