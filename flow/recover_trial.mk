# ----------------------------------------------------------------------------
# recover_trial.mk: threshold voltage recovery on a routed tile copy
# ----------------------------------------------------------------------------

ifndef TILE_DESIGN
include flow/tile.mk
endif

# The copy is taken from a finished build (odb and SPEF), by default this
# build's own. Each trial folder is named by its setup margin in ps; those
# ending in _rvt also move LVT cells to RVT.
RECOVER_TRIAL_FROM    ?= $(TILE_BUILD)/final
RECOVER_TRIAL_DIR     := $(TILE_BUILD)/recover_trial
RECOVER_TRIAL_MARGINS ?= 10 20
RECOVER_TRIAL_CORNER  ?= TT
RECOVER_TRIAL_RUNS    := $(foreach margin,$(RECOVER_TRIAL_MARGINS),setup_$(margin) setup_$(margin)_rvt)

.PHONY: tile-recover-trial

tile-recover-trial: $(foreach run,routed $(RECOVER_TRIAL_RUNS),$(RECOVER_TRIAL_DIR)/$(run)/power_$(RECOVER_TRIAL_CORNER).rpt)

$(RECOVER_TRIAL_DIR)/routed/eq_tile.odb: $(RECOVER_TRIAL_FROM)/eq_tile.odb $(RECOVER_TRIAL_FROM)/eq_tile.spef
	@mkdir -p $(@D)
	cp $(RECOVER_TRIAL_FROM)/eq_tile.odb $(RECOVER_TRIAL_FROM)/eq_tile.spef $(@D)/

# Recovery, timed as finish.tcl times the routed tile
recover_trial_run = $(call tile_run,recover_trial/$(1),recover_trial/routed,export RECOVER_MARGIN=$(2) \
    RECOVER_PASSES='$(3)'; $(call PNR_RUN,flow/tile/recover_trial.tcl,finish))

$(RECOVER_TRIAL_DIR)/setup_%_rvt/eq_tile.odb: $(RECOVER_TRIAL_DIR)/routed/eq_tile.odb $(TILE_MENDED_LIBS) \
    flow/recover_vt.tcl flow/tile/recover_trial.tcl
	@mkdir -p $(@D)
	$(call recover_trial_run,setup_$*_rvt,$*,SL L L R)

$(RECOVER_TRIAL_DIR)/setup_%/eq_tile.odb: $(RECOVER_TRIAL_DIR)/routed/eq_tile.odb $(TILE_MENDED_LIBS) \
    flow/recover_vt.tcl flow/tile/recover_trial.tcl
	@mkdir -p $(@D)
	$(call recover_trial_run,setup_$*,$*,SL L)

# Power of each folder at one corner
$(RECOVER_TRIAL_DIR)/%/power_$(RECOVER_TRIAL_CORNER).rpt: $(RECOVER_TRIAL_DIR)/%/eq_tile.odb $(TILE_MENDED_LIBS) \
    flow/tile/power.tcl $(TILE_ACTIVITY)
	@mkdir -p $(RECOVER_TRIAL_DIR)/$*/power
	$(call tile_run,recover_trial/$*/power,,export POWER_DIR=$(RECOVER_TRIAL_DIR)/$* POWER_CORNER=$(RECOVER_TRIAL_CORNER) \
	    LIB_FILES='$(call tile_corner_libs,$(RECOVER_TRIAL_CORNER))'; $(call PNR_RUN,flow/tile/power.tcl,views))

.SECONDARY: $(foreach run,$(RECOVER_TRIAL_RUNS),$(RECOVER_TRIAL_DIR)/$(run)/eq_tile.odb)
