# ----------------------------------------------------------------------------
# equiv.mk: placed tile netlist proved against the tile RTL
# ----------------------------------------------------------------------------

# Included by the root Makefile and by tests/checks.mk, so it guards itself.
ifndef EQUIV

ifndef TILE_BUILD
include flow/tile.mk
endif

EQUIV          := eqcheck
EQUIV_BUILD    ?= $(GRADE_BUILD)/checks/equiv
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
# data path (spares aside) is an XNOR2. This target passes only when the proof fails.
EQUIV_FAULT_BUILD := $(EQUIV_BUILD)_fault
EQUIV_FAULT_NETLIST := $(EQUIV_FAULT_BUILD)_netlist/eq_tile.v

check-equiv-fault: $(TILE_BUILD)/6_place/eq_tile.odb
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@perl -pe 'if (!$$done && /^\s*XOR2x\d_ASAP7_75t_\w+\s+(?!spare_)/) { s/XOR2x/XNOR2x/; $$done = 1 }' $(EQUIV_NETLIST) > $(EQUIV_FAULT_NETLIST)
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_FAULT_NETLIST) || { echo "$(EQUIV_NETLIST): no XOR2 to change"; exit 1; }
	@if ( $(call equiv_run,$(EQUIV_FAULT_BUILD),$(EQUIV_FAULT_NETLIST)) ); then \
	    echo "check-equiv-fault: the proof missed the changed gate"; exit 1; \
	fi
	@echo "check-equiv-fault: the equivalence check caught the changed gate"

# ============================================================================
# Slice top
# ============================================================================

# The routed slice top proved against its RTL, the tiles as black boxes of
# their timing view. The scan outputs come off both sides and scan_en is
# held at 0, as for the tile. clk and ring_clk meet at the ring's
# handshakes, so the pulse and crossing rule is off; the sign-off command
# judges the crossings.
EQUIV_SLICE_BUILD   ?= $(GRADE_BUILD)/checks/equiv_slice
EQUIV_SLICE_NETLIST ?= $(TOP_BUILD)/final/shamal_eq.v
EQUIV_SLICE_RTL     ?= $(TOP_RTL)
EQUIV_SLICE_HINTS   ?= $(TOP_BUILD)/1_synth/stages
EQUIV_SLICE_LIBS     = $(TILE_LIB_FILES) $(TOP_VIEWS)/eq_tile_SS.lib

# equiv_slice_run(folder, netlist): the proof, whose exit status is the verdict
define equiv_slice_run
rm -rf $(1); \
mkdir -p $(1)/inputs; \
start=$$(date +%s); \
$(SYNTH) ref --top shamal_eq $(addprefix --lib ,$(EQUIV_SLICE_LIBS)) --remove-port scan_out \
    --findings $(1)/inputs/reference.findings \
    -o $(1)/inputs/reference.v $(EQUIV_SLICE_RTL) > $(1)/reference.log 2>&1 \
    || { tail -n 20 $(1)/reference.log; exit 1; }; \
python3 tools/equiv/equiv_job.py --dir $(1) --top shamal_eq \
    --reference $(1)/inputs/reference.v \
    --findings $(1)/inputs/reference.findings \
    --netlist $(2) --hints $(EQUIV_SLICE_HINTS) \
    $(addprefix --lib ,$(EQUIV_SLICE_LIBS)) --clock clk --clock ring_clk --control-rule off \
    --constant scan_en=0 --remove-port scan_out \
    --budget-s $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) || exit 1; \
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
    echo "EQUIV PASS shamal_eq: $(2) equal to the RTL with scan_en held at 0 ($$seconds s)"; \
else \
    tail -n 20 run.log; \
    echo "EQUIV FAIL shamal_eq: no proof of $(2) against the RTL, exit $$status ($$seconds s)"; \
fi; \
exit $$status
endef

.PHONY: check-equiv-slice check-equiv-slice-fault

check-equiv-slice: $(EQUIV_SLICE_NETLIST)
	@$(call equiv_slice_run,$(EQUIV_SLICE_BUILD),$(EQUIV_SLICE_NETLIST))

# The same proof on a copy of the routed top's netlist in which the first
# XOR2 (spares aside) is an XNOR2. This target passes only when the proof fails.
EQUIV_SLICE_FAULT_NETLIST := $(EQUIV_SLICE_BUILD)_fault_netlist/shamal_eq.v

$(EQUIV_SLICE_BUILD)_fault_netlist/shamal_eq.v: $(EQUIV_SLICE_NETLIST)
	@mkdir -p $(@D)
	@perl -pe 'if (!$$done && /^\s*XOR2x\d_ASAP7_75t_\w+\s+(?!spare_)/) { s/XOR2x/XNOR2x/; $$done = 1 }' $< > $@
	@! cmp -s $< $@ || { echo "$<: no XOR2 to change"; rm -f $@; exit 1; }

check-equiv-slice-fault: $(EQUIV_SLICE_FAULT_NETLIST)
	@if ( $(call equiv_slice_run,$(EQUIV_SLICE_BUILD)_fault,$(EQUIV_SLICE_FAULT_NETLIST)) ); then \
	    echo "check-equiv-slice-fault: the proof passed $(EQUIV_SLICE_FAULT_NETLIST)"; exit 1; \
	fi
	@echo "check-equiv-slice-fault: the equivalence check caught the changed gate in $(EQUIV_SLICE_FAULT_NETLIST)"

endif
