# ----------------------------------------------------------------------------
# flat.mk: tool lines for flat timing and idle power
# ----------------------------------------------------------------------------

ifndef SIM
include tools/sim.mk
endif

# ============================================================================
# Layout tool
# ============================================================================

# The layout tool times the flat slice, every tile netlist under the top's,
# in about half a minute a session, where the open timer takes several.
FLAT_PNR := laypnr

# --no-guess stops at anything dropped or defaulted without a word, except
# these notes, which the flat slice always gives:
#   STA-3280  the top joins some tile inputs (a row's read and enable,
#             column 0's tied sums), so the parasitics of two tile ports
#             fall on one net and are summed
#   STA-3192  on those joined nets the second port's wires start at a pin
#             that no resistor joins to the top's driver
#   STA-3493  and a coupling between two joined ports joins two nodes of
#             one net, so it counts to ground at both
#   STA-3366  tie cells and outputs that drive nothing have no parasitics;
#             the timing reports list them
#   STA-3440  the top's constraints cut the tiles' scan inputs in func mode
#             for the tile's timing view; in the flat slice those are
#             module pins, at which no path ends
FLAT_ALLOW := STA-3280 STA-3192 STA-3493 STA-3366 STA-3440:/scan_in

# No end check applies: the scripts judge their own results.
# $(1) is the script, $(2) the run's folder, which gets the run script.
FLAT_RUN = printf 'check_run -allow {%s} {}\nsource %s\n' '$(FLAT_ALLOW)' '$(1)' > $(2)/run.tcl \
    && $(FLAT_PNR) --no-guess -exit $(2)/run.tcl

# ============================================================================
# Simulator
# ============================================================================

# Gate-level runs of the whole slice. The netlists carry no delays, so the
# cell models' specify blocks are left out.
POWER_SIM_THREADS ?= 3
POWER_SIM_FLAGS = --threads 1 --build-threads $(POWER_SIM_THREADS) --seed $(SIM_SEED) --cache $(SIM_CACHE) -nospecify

# power_sim_run(file list, top module, plusargs)
power_sim_run = $(SIM) $(POWER_SIM_FLAGS) -f $(1) --top $(2) $(3)
