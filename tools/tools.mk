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
# $(3) names a level whose power weight differs (SYNTH_POWER_WEIGHT_$(3)).
SYNTH_RUN = SYNTH_POWER_WEIGHT=$(if $(3),$(SYNTH_POWER_WEIGHT_$(3)),$(SYNTH_POWER_WEIGHT)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    $(SYNTH) --no-guess --run-record $(1) $(if $(2),$(2),$(SYNTH_SCRIPT))

# At 1.2 GHz the default effort misses the tile's clock by 41 ps (4.9%) by
# its own estimate of the layout (FLOW-040), and repair then takes more
# area than the plan allows. High effort also builds at the default and
# keeps the better. At 1.125 GHz the default meets the clock.
SYNTH_EFFORT = $(if $(filter 1200,$(GRADE)),high,medium)

# Where a level names a dump of its ports at work (ACTIVITY), synthesis
# prices switching power by it: 1% of power is worth 1% of area. Clock
# gates stay those of the RTL (run R12).
SYNTH_POWER_WEIGHT := 1

# The tile at 1.125 GHz takes 20 on its full-load dump, which saved 1.5%
# of its full-load power at the same routed utilization (run R28). At
# 1.2 GHz a weight of 5 already cost 19 ps of setup, so that grade keeps 1.
SYNTH_POWER_WEIGHT_TILE = $(if $(filter 1200,$(GRADE)),1,20)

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
PNR_CHECKS_cts       := placement clocked timed
PNR_CHECKS_route     := placement routed route_violations clocked timed
PNR_CHECKS_finish    := placement power_grid routed route_violations clocked timed
PNR_CHECKS_views     :=

PNR_CHECKS_top_abstract  :=
PNR_CHECKS_top_floorplan :=
PNR_CHECKS_top_pdn       := power_grid
PNR_CHECKS_top_place     := placement clocked timed
PNR_CHECKS_top_scan      := placement clocked timed
PNR_CHECKS_top_cts       := placement clocked timed
PNR_CHECKS_top_route     := placement routed route_violations clocked timed
PNR_CHECKS_top_eco       := placement routed route_violations clocked timed
PNR_CHECKS_top_finish    := placement routed route_violations clocked timed
PNR_CHECKS_top_lef       :=
PNR_CHECKS_top_views     :=

# The tile's timing view notes inputs that the top ties or joins (STA-3792,
# STA-3793): column 0's gradient sum and result inputs, the position inputs
# and the shared read and enable of a row. The specification ties them.
PNR_ALLOW_top_place := STA-3792 STA-3793
PNR_ALLOW_top_scan  := STA-3792 STA-3793
PNR_ALLOW_top_cts    = STA-3792 STA-3793 $(PNR_SCENE_ALLOW)
PNR_ALLOW_top_route  = STA-3792 STA-3793 $(PNR_SCENE_ALLOW) DRT-9890
PNR_ALLOW_top_eco    = STA-3792 STA-3793 $(PNR_SCENE_ALLOW) DRT-9890
PNR_ALLOW_top_finish = STA-3792 STA-3793 $(PNR_SCENE_ALLOW) DRT-9890

# The slice's timing views, its mode constraints and their check load the
# tiles through their views too. write_timing_model notes that it leaves
# out the exceptions that name an end (LPN-0006).
PNR_ALLOW_top_views  = STA-3792 STA-3793 LPN-0006

# Stages that time the slow and fast corners in one session read the same
# cells twice (STA-9719), and the fast RVT file lacks some XOR and XNOR
# arcs of the slow one (STA-1122), which sign-off's own timing passes by
# as well. Constraints read again once both scenes of a mode stand are
# the mode's, for both of its scenes, though the timer notes that a command
# naming no scene takes the first (STA-1556).
PNR_SCENE_ALLOW    := STA-9719 STA-1122 STA-1556
PNR_ALLOW_cts      := $(PNR_SCENE_ALLOW)

# The technology LEF's density rules on M5 and Pad (DRT-9890) concern metal
# fill over a whole die, which no stage of a block adds.
PNR_ALLOW_route    := $(PNR_SCENE_ALLOW) DRT-9890
PNR_ALLOW_finish   := $(PNR_SCENE_ALLOW) DRT-9890

# Commands of the layout tool's own that a stage runs once its design is
# loaded (LAYOUT_TOOL_SETTINGS). Repair keeps the AND or OR gate of a
# synchronous reset in front of its register, so that the equivalence
# checker can pair the resets.
#
# In the tile, placement and repair also price power at 1% of area for 1%
# of power, which prices the registers' clock pins by their clocks and
# lines registers up for their clock (run R12). At the top the same price,
# at 0.5 and at 1, cost 53 and 102 ps of setup slack on the engines' paths
# to their broadcast registers (run R13), and it is left out there.
#
# At the top the repairs may pay 20% of area for 1% of period. The room
# beside the tiles is six times its own cells, and at the default price
# repair on global routes stopped 16 to 29 ps short at 1.2 GHz, on the
# core side's returned value and the engines' integrators and broadcast
# registers (run R21).
PNR_TOP_AREA_PER_PERIOD := 20
PNR_SETTINGS = set_opt_config -keep_reset_gates 1 \
    $(if $(filter top_%,$(2)),-area_per_period $(PNR_TOP_AREA_PER_PERIOD),-area_per_power 1)

# Stages whose repairs price the power of the level's workload, played from
# the dump of its ports (LAYOUT_POWER_TEST). It needs every input of every
# cell driven, so it starts once the scan chains are stitched. In the
# tile's placement it took out 325 of the 843 port buffers, which sign-off
# wants at each port that switches, and left registers on port paths 42 ps
# from the mean arrival; it is left out there (run R12).
pnr_power_test = $(if $(1),set_power_test -input_vcd $(1) -scope $(2))
PNR_POWER_TEST_cts       = $(call pnr_power_test,$(TILE_ACTIVITY),$(TILE_ACTIVITY_SCOPE))
PNR_POWER_TEST_route     = $(call pnr_power_test,$(TILE_ACTIVITY),$(TILE_ACTIVITY_SCOPE))
PNR_POWER_TEST_top_cts   = $(call pnr_power_test,$(TOP_ACTIVITY),$(TOP_ACTIVITY_SCOPE))
PNR_POWER_TEST_top_route = $(call pnr_power_test,$(TOP_ACTIVITY),$(TOP_ACTIVITY_SCOPE))
PNR_POWER_TEST_top_eco   = $(call pnr_power_test,$(TOP_ACTIVITY),$(TOP_ACTIVITY_SCOPE))

# Options of the tool's own for the hold repair of a stage
# (HOLD_REPAIR_OPTIONS). By default its hold repair also pads ends that
# already meet the margin, on the segment next to the end, which the late
# paths into that end share: at the top that took 544 of 571 buffers in one
# repair and most of the setup margin of the step path. At the top, only
# ends that miss the margin get delay.
PNR_HOLD_OPTIONS_cts       := -hold_missed_only
PNR_HOLD_OPTIONS_route     := -hold_missed_only
PNR_HOLD_OPTIONS_top_cts   := -hold_missed_only
PNR_HOLD_OPTIONS_top_route := -hold_missed_only
PNR_HOLD_OPTIONS_top_eco   := -hold_missed_only

# $(1) is the stage script, $(2) the stage; the run script goes into the
# stage folder.
PNR_RUN = printf 'check_run $(if $(PNR_ALLOW_$(2)),-allow {$(PNR_ALLOW_$(2))}) {%s}\nsource %s\n' '$(PNR_CHECKS_$(2))' '$(1)' > $$STAGE_DIR/run.tcl \
    && LAYOUT_TOOL_SETTINGS='$(PNR_SETTINGS)' LAYOUT_POWER_TEST='$(PNR_POWER_TEST_$(2))' \
    HOLD_REPAIR_OPTIONS='$(PNR_HOLD_OPTIONS_$(2))' \
    $(PNR) --no-guess -exit $$STAGE_DIR/run.tcl
