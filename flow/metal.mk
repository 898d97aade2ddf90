# ----------------------------------------------------------------------------
# metal.mk: metal-only change on the routed tile
# ----------------------------------------------------------------------------

# The stage makes a change list of spare pins to connect and disconnect on
# the routed tile, rerouting only the touched nets. The trial's list is
# chosen on the routed tile of the grade's build. Its sign-off runs by
# make metal-signoff; make signoff does not run it.

ifndef TILE_BUILD
include flow/tile.mk
endif
include tools/metal.mk

METAL_BUILD   := $(GRADE_BUILD)/eq_tile_metal
METAL_START   := $(TILE_BUILD)/final
METAL_LIST    := $(METAL_BUILD)/choose/trial.txt
METAL_THREADS := 4

# Stage log, run time and a short tail on failure
define metal_run
@echo "eq_tile_metal: $(1)"
@mkdir -p $(METAL_BUILD)/$(1)
@start=$$(date +%s); \
 export $(tile_exports) THREADS=$(METAL_THREADS) STAGE_DIR=$(METAL_BUILD)/$(1); \
 { $(2); } > $(METAL_BUILD)/$(1)/log.txt 2>&1 \
 || { tail -n 40 $(METAL_BUILD)/$(1)/log.txt; exit 1; }; \
 echo "$$(( $$(date +%s) - start ))" > $(METAL_BUILD)/$(1)/seconds.txt
endef

METAL_COMMON := $(TILE_COMMON) flow/metal.mk tools/metal.mk

# ============================================================================
# Trial
# ============================================================================

# A spare inverter pair goes into the data net of the register nearest to a
# free pair, among those with room for it. Slacks in ps: setup at SS and
# hold at FF after the change, and the setup that the pair and its detour
# take at SS, which the choice holds in reserve. The data net's driver
# keeps the setup minimum for its other loads.
METAL_SETUP_MIN := 100
METAL_HOLD_MIN  := 20
METAL_PAIR_ROOM := 50

metal_limits = TRIAL_SETUP_MIN=$(1) TRIAL_HOLD_MIN=$(METAL_HOLD_MIN) TRIAL_PAIR_ROOM=$(METAL_PAIR_ROOM)

# The choice reads the timing of the routed tile with its parasitics, in a
# session with the end checks of the stage's last session.
$(METAL_BUILD)/choose/inputs.sha: $(METAL_START)/eq_tile.odb $(TILE_MENDED_LIBS) FORCE
	$(call tile_stamp,$(METAL_START)/eq_tile.odb $(METAL_START)/eq_tile.spef $(TILE_MENDED_LIBS) $(METAL_COMMON) \
	    flow/metal/choose.tcl flow/metal/slack.tcl,$(TILE_KIT))

$(METAL_LIST): $(METAL_BUILD)/choose/inputs.sha
	$(call metal_run,choose,export START_DIR=$(METAL_START) $(call metal_limits,$(METAL_SETUP_MIN)); \
	    $(call PNR_RUN,flow/metal/choose.tcl,metal))

# ============================================================================
# Change, route, splice and load
# ============================================================================

# change.tcl edits the routed database and frees the touched nets; route.tcl
# lays them in a scratch session that holds every other net; splice.py takes
# their wires, and only theirs, into the changed layout; load.tcl reads it
# back; finish.tcl checks the cells against the start and writes the files.
$(METAL_BUILD)/change/inputs.sha: $(METAL_START)/eq_tile.odb $(METAL_LIST) FORCE
	$(call tile_stamp,$(METAL_START)/eq_tile.odb $(METAL_LIST) $(METAL_COMMON) flow/change_list.tcl flow/metal/change.tcl,$(TILE_KIT))

$(METAL_BUILD)/change/patched.def: $(METAL_BUILD)/change/inputs.sha
	$(call metal_run,change,export START_DIR=$(METAL_START) CHANGE_LIST=$(METAL_LIST); \
	    $(call PNR_RUN,flow/metal/change.tcl,metal_change))

$(METAL_BUILD)/route/inputs.sha: $(METAL_BUILD)/change/patched.def FORCE
	$(call tile_stamp,$(METAL_BUILD)/change/patched.def $(METAL_BUILD)/change/touched.txt $(METAL_COMMON) \
	    flow/metal/route.tcl flow/metal/splice.py,$(TILE_KIT))

$(METAL_BUILD)/route/spliced.def: $(METAL_BUILD)/route/inputs.sha
	$(call metal_run,route,export CHANGE_DIR=$(METAL_BUILD)/change; \
	    $(call PNR_RUN,flow/metal/route.tcl,metal_route) \
	    && python3 flow/metal/splice.py --changed $(METAL_BUILD)/change/patched.def \
	        --rerouted $(METAL_BUILD)/route/rerouted.def --touched $(METAL_BUILD)/change/touched.txt --out $@)

$(METAL_BUILD)/load/inputs.sha: $(METAL_BUILD)/route/spliced.def FORCE
	$(call tile_stamp,$(METAL_BUILD)/route/spliced.def $(METAL_COMMON) flow/metal/load.tcl,$(TILE_KIT))

$(METAL_BUILD)/load/eq_tile.odb: $(METAL_BUILD)/load/inputs.sha
	$(call metal_run,load,export ROUTE_DIR=$(METAL_BUILD)/route; $(call PNR_RUN,flow/metal/load.tcl,metal_load))

$(METAL_BUILD)/finish/inputs.sha: $(METAL_BUILD)/load/eq_tile.odb $(TILE_MENDED_LIBS) FORCE
	$(call tile_stamp,$(METAL_BUILD)/load/eq_tile.odb $(METAL_BUILD)/change/change.rpt $(METAL_START)/eq_tile.odb \
	    $(TILE_MENDED_LIBS) $(METAL_COMMON) flow/metal/finish.tcl,$(TILE_KIT))

$(METAL_BUILD)/finish/eq_tile.odb: $(METAL_BUILD)/finish/inputs.sha
	$(call metal_run,finish,export LOAD_DIR=$(METAL_BUILD)/load CHANGE_DIR=$(METAL_BUILD)/change; \
	    $(call PNR_RUN,flow/metal/finish.tcl,metal))

# ============================================================================
# Hand-off
# ============================================================================

METAL_FINAL := $(METAL_BUILD)/final

$(METAL_FINAL)/inputs.sha: $(METAL_BUILD)/finish/eq_tile.odb FORCE
	$(call tile_stamp,$(foreach kind,odb def v spef lef,$(METAL_BUILD)/finish/eq_tile.$(kind)) \
	    $(METAL_START)/eq_tile.lef flow/metal/same_lef.py,)

$(METAL_FINAL)/eq_tile.odb: $(METAL_FINAL)/inputs.sha
	@mkdir -p $(@D)
	@for kind in odb def v spef lef; do cp $(METAL_BUILD)/finish/eq_tile.$$kind $(@D)/; done
	@cp $(METAL_BUILD)/change/change.rpt $(@D)/
	@python3 flow/metal/same_lef.py $(@D)/eq_tile.lef $(METAL_START)/eq_tile.lef

$(METAL_FINAL)/gds.sha: $(METAL_FINAL)/eq_tile.odb FORCE
	$(call tile_stamp,$(METAL_FINAL)/eq_tile.def $(TILE_LEF_FILES) $(TILE_GDS_FILES) flow/tile/stream.py,)

$(METAL_FINAL)/eq_tile.gds: $(METAL_FINAL)/gds.sha
	python3 flow/tile/stream.py --def $(METAL_FINAL)/eq_tile.def --technology $(TILE_KLAYOUT_TECH) \
	    --lef $(TILE_LEF_FILES) --cells $(TILE_GDS_FILES) --out $@ \
	    > $(METAL_FINAL)/stream.log 2>&1 || { tail -n 20 $(METAL_FINAL)/stream.log; rm -f $@; exit 1; }

# Timing views, one session for each corner, by the tile's own script. The
# stamps stay, so that a view is written again only when its inputs change.
.PRECIOUS: $(METAL_FINAL)/views_%.sha
$(METAL_FINAL)/views_%.sha: $(METAL_FINAL)/eq_tile.odb $(TILE_MENDED_LIBS) FORCE
	$(call tile_stamp,$(METAL_FINAL)/eq_tile.odb $(METAL_FINAL)/eq_tile.spef $(TILE_MENDED_LIBS) $(TILE_COMMON) \
	    flow/tile/views.tcl,$(TILE_KIT))

$(METAL_FINAL)/eq_tile_%.lib: $(METAL_FINAL)/views_%.sha
	$(call metal_run,views/$*,export VIEW_CORNER=$* FINAL_DIR=$(METAL_FINAL) \
	    LIB_FILES='$(strip $(call tile_corner_libs,$*))'; $(call PNR_RUN,flow/tile/views.tcl,views))

# The trial's register timed again on the changed tile, against the same
# minima
$(METAL_FINAL)/trial.rpt: $(METAL_FINAL)/eq_tile.odb $(METAL_LIST) $(TILE_MENDED_LIBS) flow/metal/check_trial.tcl \
    flow/metal/slack.tcl
	$(call metal_run,check,export FINAL_DIR=$(METAL_FINAL) CHOICE_REPORT=$(METAL_BUILD)/choose/choice.rpt \
	    $(call metal_limits,$(METAL_SETUP_MIN)); $(call PNR_RUN,flow/metal/check_trial.tcl,metal) \
	    && cp $(METAL_BUILD)/check/trial.rpt $@)

# ============================================================================
# Planted faults
# ============================================================================

# The change session on the list with its first connect moved to a net
# that the routed tile lacks must stop and name that net.
METAL_FAULT := $(METAL_BUILD)/list_fault

metal-list-fault: $(METAL_START)/eq_tile.odb flow/change_list.tcl flow/metal/change.tcl $(METAL_LIST)
	@mkdir -p $(METAL_FAULT)
	@awk '!done && $$1 == "connect" { $$4 = "metal_fault_absent"; done = 1 } { print }' $(METAL_LIST) > $(METAL_FAULT)/list.txt
	@grep -q metal_fault_absent $(METAL_FAULT)/list.txt
	@export $(tile_exports) THREADS=$(METAL_THREADS) STAGE_DIR=$(METAL_FAULT) START_DIR=$(METAL_START) \
	    CHANGE_LIST=$(METAL_FAULT)/list.txt; \
	 if { $(call PNR_RUN,flow/metal/change.tcl,metal_change); } > $(METAL_FAULT)/log.txt 2>&1; then \
	    echo "metal-list-fault: FAIL, the change session took a list with a missing net"; exit 1; fi
	@grep -q "metal: no net metal_fault_absent" $(METAL_FAULT)/log.txt \
	    || { echo "metal-list-fault: FAIL, the session stopped without naming the net"; tail -n 20 $(METAL_FAULT)/log.txt; exit 1; }
	@echo "metal-list-fault: pass, the change session stopped on: $$(grep -o 'metal: no net [^ ]*' $(METAL_FAULT)/log.txt | head -n 1)"

# The choice asked for more setup slack than the grade's whole period finds
# no register, and must stop without writing a list.
METAL_CHOOSE_FAULT := $(METAL_BUILD)/choose_fault

metal-choose-fault: $(METAL_START)/eq_tile.odb $(TILE_MENDED_LIBS) flow/metal/choose.tcl flow/metal/slack.tcl
	@mkdir -p $(METAL_CHOOSE_FAULT)
	@export $(tile_exports) THREADS=$(METAL_THREADS) STAGE_DIR=$(METAL_CHOOSE_FAULT) START_DIR=$(METAL_START) \
	    $(call metal_limits,$(GRADE_PERIOD_PS)); \
	 if { $(call PNR_RUN,flow/metal/choose.tcl,metal); } > $(METAL_CHOOSE_FAULT)/log.txt 2>&1; then \
	    echo "metal-choose-fault: FAIL, the choice passed with no register that qualifies"; exit 1; fi
	@grep -q "metal: no register of" $(METAL_CHOOSE_FAULT)/log.txt \
	    || { echo "metal-choose-fault: FAIL, the session stopped for another cause"; tail -n 20 $(METAL_CHOOSE_FAULT)/log.txt; exit 1; }
	@test ! -e $(METAL_CHOOSE_FAULT)/trial.txt \
	    || { echo "metal-choose-fault: FAIL, the session left a change list"; exit 1; }
	@echo "metal-choose-fault: pass, the choice stopped on: $$(grep -o 'metal: no register of.*' $(METAL_CHOOSE_FAULT)/log.txt | head -n 1)"

# ============================================================================
# Targets
# ============================================================================

.PHONY: metal-choose metal-change metal-final metal-signoff metal-clean metal-list-fault metal-choose-fault

metal-choose: $(METAL_LIST)

metal-change: $(METAL_BUILD)/finish/eq_tile.odb

metal-final: $(METAL_FINAL)/eq_tile.odb $(METAL_FINAL)/eq_tile.gds $(METAL_FINAL)/trial.rpt \
    $(foreach corner,$(TILE_VIEW_CORNERS),$(METAL_FINAL)/eq_tile_$(corner).lib)

# The trial's own sign-off run, at the grade of the build
metal-signoff: metal-final
	$(SIGNOFF) run signoff/eq_tile_metal$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    --out build/signoff/eq_tile_metal$(GRADE_SUFFIX)

metal-clean:
	rm -rf $(METAL_BUILD)
