# ----------------------------------------------------------------------------
# tools.mk: synthesis and layout commands and their options
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# --no-guess turns an SDC line that matches nothing (SDC-002) into an error.
# The run record states how the run ended and hashes its inputs and outputs.
# $(1) is the run record, $(2) an optional script in place of SYNTH_SCRIPT.
SYNTH_RUN = $(SYNTH) --no-guess --run-record $(1) $(if $(2),$(2),$(SYNTH_SCRIPT))

# ============================================================================
# Layout
# ============================================================================

PNR := laypnr

# --no-guess stops a run at an SDC line that matches nothing (STA-0366) and
# at anything else that would be dropped or defaulted without a word. It also
# ends the run on the checks that check_run names, so each stage names only
# those that it must already pass; timing is judged by the reports.
PNR_CHECKS_floorplan :=
PNR_CHECKS_scan      :=
PNR_CHECKS_pdn       := power_grid
PNR_CHECKS_registers :=
PNR_CHECKS_place     := placement clocked timed

PNR_CHECKS_top_abstract  :=
PNR_CHECKS_top_floorplan :=
PNR_CHECKS_top_pdn       := power_grid
PNR_CHECKS_top_place     := placement clocked timed

# The tile's timing view notes inputs that the top ties or joins (STA-3792,
# STA-3793): column 0's gradient sum and result inputs, the position inputs
# and the shared read and enable of a row. The specification ties them.
PNR_ALLOW_top_place := STA-3792 STA-3793

# Commands of the layout tool's own that a stage runs once its design is
# loaded (LAYOUT_TOOL_SETTINGS). Repair keeps the AND or OR gate of a
# synchronous reset in front of its register, so that the equivalence
# checker can pair the resets.
PNR_SETTINGS := set_opt_config -keep_reset_gates 1

# $(1) is the stage script, $(2) the stage; the run script goes into the
# stage folder.
PNR_RUN = printf 'check_run $(if $(PNR_ALLOW_$(2)),-allow {$(PNR_ALLOW_$(2))}) {%s}\nsource %s\n' '$(PNR_CHECKS_$(2))' '$(1)' > $$STAGE_DIR/run.tcl \
    && LAYOUT_TOOL_SETTINGS='$(PNR_SETTINGS)' $(PNR) --no-guess -exit $$STAGE_DIR/run.tcl
