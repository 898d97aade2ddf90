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

.PHONY: check-equiv check-equiv-fault

# The RTL ties scan_out to 0 and the netlist drives it from the chains, so the
# scan outputs come off the reference (gatesyn ref --remove-port) and off a
# copy of the netlist, and scan_en is held at 0. eqcheck refuses paths
# through links and inputs beside its job, so it runs in the real folder
# with every input one folder below. Only exit 0 is a pass, because exit 2
# (no answer) can hide a real difference.
# equiv_run(folder, netlist): the proof, whose exit status is the verdict
define equiv_run
rm -rf $(1); \
mkdir -p $(1)/inputs; \
start=$$(date +%s); \
$(SYNTH) ref --top eq_tile $(addprefix --lib ,$(TILE_LIB_FILES)) --remove-port scan_out \
    --findings $(1)/inputs/reference.findings \
    -o $(1)/inputs/reference.v $(TILE_RTL) > $(1)/reference.log 2>&1 \
    || { tail -n 20 $(1)/reference.log; exit 1; }; \
python3 tools/equiv/equiv_job.py --dir $(1) --top eq_tile \
    --reference $(1)/inputs/reference.v \
    --findings $(1)/inputs/reference.findings \
    --netlist $(2) --hints $(TILE_BUILD)/1_synth/stages \
    $(addprefix --lib ,$(TILE_LIB_FILES)) --clock clk --constant scan_en=0 --remove-port scan_out \
    --budget-s $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) || exit 1; \
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
    echo "EQUIV PASS eq_tile: placed netlist equal to the RTL with scan_en held at 0 ($$seconds s)"; \
else \
    tail -n 20 run.log; \
    echo "EQUIV FAIL eq_tile: no proof of the placed netlist against the RTL, exit $$status ($$seconds s)"; \
fi; \
exit $$status
endef

check-equiv: $(TILE_BUILD)/6_place/eq_tile.odb
	@$(call equiv_run,$(EQUIV_BUILD),$(EQUIV_NETLIST))

# The same proof on a copy of the netlist in which the first XOR2 of the
# data path is an XNOR2. This target passes only when the proof fails.
EQUIV_FAULT_BUILD := $(EQUIV_BUILD)_fault
EQUIV_FAULT_NETLIST := $(EQUIV_FAULT_BUILD)_netlist/eq_tile.v

check-equiv-fault: $(TILE_BUILD)/6_place/eq_tile.odb
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@sed -E '0,/^( *)XOR2x([0-9])_ASAP7_75t_/s//\1XNOR2x\2_ASAP7_75t_/' $(EQUIV_NETLIST) > $(EQUIV_FAULT_NETLIST)
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_FAULT_NETLIST) || { echo "$(EQUIV_NETLIST): no XOR2 to change"; exit 1; }
	@if ( $(call equiv_run,$(EQUIV_FAULT_BUILD),$(EQUIV_FAULT_NETLIST)) ); then \
	    echo "check-equiv-fault: the proof missed the changed gate"; exit 1; \
	fi
	@echo "check-equiv-fault: the equivalence check caught the changed gate"

endif
