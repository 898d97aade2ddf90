# ----------------------------------------------------------------------------
# top.mk: slice top from synthesis to placement
# ----------------------------------------------------------------------------

# The top takes the kit, Liberty, flavors and flop rules of the tile.
ifndef TILE_BUILD
include flow/tile.mk
endif

# Each setting TOP_NAME reaches the stage scripts as the variable NAME.
TOP_BUILD        := build/shamal_eq
TOP_DESIGN       := shamal_eq
TOP_FLOW_DIR     := flow
TOP_PLATFORM_DIR := $(TILE_PLATFORM_DIR)
TOP_PLACE_SITE   := $(TILE_PLACE_SITE)
TOP_THREADS      := 4
TOP_CPUS         ?= 8-11
TOP_SDC_FILE     := constraints/shamal_eq.sdc
TOP_SIGNOFF_MODE := func

# ============================================================================
# Tile views
# ============================================================================

# The tile's last stage, which make brings up to date first. With an empty
# TOP_TILE_ODB the tile is synthesized as a black box and has no views.
TOP_TILE_ODB   ?= $(TILE_BUILD)/6_place/eq_tile.odb
TOP_VIEWS      := $(TOP_BUILD)/views
TOP_CORNERS    := SS TT FF
TOP_LEF_CORNER := SS

# Liberty of one corner in the tile's flavors
top_corner_libs = $(subst _SS_,_$(1)_,$(TILE_LIB_FILES))

# ============================================================================
# Kit
# ============================================================================

TOP_LEF_FILES        = $(TILE_LEF_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile.lef)
TOP_LIB_FILES        = $(TILE_LIB_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_SS.lib)
TOP_LAYOUT_DONT_USE := $(TILE_LAYOUT_DONT_USE)
TOP_VIEW_INPUTS      = $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile.lef $(TOP_VIEWS)/eq_tile_SS.lib)

# ============================================================================
# Settings by stage
# ============================================================================

# Synthesis
TOP_RTL = $(sort $(wildcard rtl/common/*_pkg.sv)) \
    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))) \
    $(if $(TOP_TILE_ODB),,$(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))))
TOP_RTL_FILES     = $(TOP_RTL)
TOP_RESET_INPUTS := rst_n ring_rst_n
TOP_DONT_USE     := $(TILE_DONT_USE)
TOP_TILE_LIB      = $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_SS.lib)
TOP_TILE_LEF      = $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile.lef)

# Floorplan
TOP_WEST_COLUMN    := 15.0
TOP_EAST_COLUMN    := 20.0
TOP_EAST_LANE      := 2.6
TOP_CHANNEL_MAX    := 12.0
TOP_NORTH_MARGIN   := 1.0
TOP_HALO_X         := 1.0
TOP_HALO_Y         := 0.54
TOP_TAP_CELL       := $(TILE_TAP_CELL)
TOP_TAP_DISTANCE   := $(TILE_TAP_DISTANCE)
TOP_SIDE_PIN_LAYER := M4
TOP_EDGE_PIN_LAYER := M5
TOP_PIN_CORNER     := 1.0
TOP_SIGNAL_LAYERS  := M2-M7
TOP_CLOCK_LAYERS   := M4-M7

# Power grid
TOP_PDN_RAIL_WIDTH    := 0.018
TOP_PDN_STRAP_WIDTH   := 0.544
TOP_PDN_STRAP_SPACING := 3.776
TOP_PDN_STRAP_PITCH   := 8.64
TOP_PDN_STRAP_OFFSET  := 1.0
TOP_PDN_MESH_WIDTH    := 1.6
TOP_PDN_M8_SPACING    := 8.4
TOP_PDN_M8_PITCH      := 20.0
TOP_PDN_M8_OFFSET     := 4.0
TOP_PDN_M9_SPACING    := 10.9
TOP_PDN_M9_PITCH      := 25.0
TOP_PDN_M9_OFFSET     := 5.0
TOP_PDN_M6_M7_CUT     := 0.078
TOP_PDN_M8_M9_CUT     := 0.114
TOP_PDN_M8_RESISTANCE := 8.4e-3
TOP_PDN_M9_RESISTANCE := 8.9e-3

# Placement
TOP_PLACE_DENSITY      := 0.60
TOP_PICTURE_RESOLUTION := 0.15

# Floorplan check
TOP_CHECK_ASPECT    := 1.4
TOP_CHECK_TOLERANCE := 0.05
TOP_CHECK_LAYERS    := M1 M2 M3 M4 M5 M6 M7

# ============================================================================
# Stages
# ============================================================================

TOP_KIT       := DESIGN FLOW_DIR PLATFORM_DIR PLACE_SITE THREADS SDC_FILE SIGNOFF_MODE LEF_FILES LIB_FILES LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
TOP_SYNTH     := DESIGN THREADS SDC_FILE LEF_FILES LIB_FILES RTL_FILES RESET_INPUTS DONT_USE TILE_LIB TILE_LEF
TOP_FLOORPLAN := WEST_COLUMN EAST_COLUMN EAST_LANE CHANNEL_MAX NORTH_MARGIN HALO_X HALO_Y TAP_CELL TAP_DISTANCE SIDE_PIN_LAYER EDGE_PIN_LAYER PIN_CORNER
TOP_PDN       := HALO_X HALO_Y $(patsubst TOP_%,%,$(sort $(filter TOP_PDN_%,$(.VARIABLES))))
TOP_PLACE     := PLACE_DENSITY
TOP_ALL       := $(sort $(TOP_KIT) $(TOP_SYNTH) $(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACE))

top_exports = $(foreach name,$(TOP_ALL),$(name)='$(strip $(TOP_$(name)))')

.PHONY: top-synth top-views top-floorplan top-pdn top-place top-picture top-check top-clean

top-synth:     $(TOP_BUILD)/1_synth/shamal_eq.v
top-views:     $(TOP_VIEWS)/eq_tile.lef
top-floorplan: $(TOP_BUILD)/2_floorplan/shamal_eq.odb
top-pdn:       $(TOP_BUILD)/3_pdn/shamal_eq.odb
top-place:     $(TOP_BUILD)/4_place/shamal_eq.odb
top-picture:   $(TOP_BUILD)/place.png
top-check:     $(TOP_BUILD)/4_place/check.rpt

# A stage runs again when the hash of its inputs and settings changes.
define top_stamp
@mkdir -p $(@D)
@{ $(foreach name,$(2),echo '$(name)=$(strip $(TOP_$(name)))';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Stage log, run time and a short tail on failure. Every run of the top is
# pinned to its own cores.
define top_run
@echo "shamal_eq: $(1)"
@mkdir -p $(TOP_BUILD)/$(1)
@start=$$(date +%s); \
 taskset -p -c $(TOP_CPUS) $$$$ > /dev/null; \
 export $(top_exports) STAGE_DIR=$(TOP_BUILD)/$(1) PREVIOUS_DIR=$(TOP_BUILD)/$(2) SYNTH_DIR=$(TOP_BUILD)/1_synth; \
 { $(3); } > $(TOP_BUILD)/$(1)/log.txt 2>&1 \
 || { tail -n 40 $(TOP_BUILD)/$(1)/log.txt; exit 1; }; \
 echo "$$(( $$(date +%s) - start ))" > $(TOP_BUILD)/$(1)/seconds.txt
endef

TOP_COMMON := tools/tools.mk flow/common.tcl $(TOP_SDC_FILE)

# Tile views, one session for each corner
$(TOP_VIEWS)/inputs.sha: $(TOP_TILE_ODB) FORCE
	$(call top_stamp,$(TOP_TILE_ODB) $(TILE_SDC_FILE) flow/top/abstract.tcl tools/tools.mk flow/common.tcl,$(TOP_KIT))

$(TOP_VIEWS)/eq_tile_%.lib: $(TOP_VIEWS)/inputs.sha
	$(call top_run,views/$*,,export VIEWS_DIR=$(TOP_VIEWS) TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TILE_SDC_FILE) \
	    VIEW_CORNER=$* LEF_CORNER=$(TOP_LEF_CORNER) LIB_FILES='$(strip $(call top_corner_libs,$*))'; \
	    $(call PNR_RUN,flow/top/abstract.tcl,top_abstract))

$(TOP_VIEWS)/eq_tile.lef: $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/eq_tile_$(corner).lib)
	@test -f $@

# Synthesis
# The common synthesis script runs behind synth_top.tcl, which adds the
# tile's view to the kit's Liberty.
$(TOP_BUILD)/1_synth/inputs.sha: $(TOP_VIEW_INPUTS) FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC_FILE) $(TOP_VIEW_INPUTS) tools/synth_top.tcl $(SYNTH_SCRIPT) tools/tools.mk,$(TOP_SYNTH))

$(TOP_BUILD)/1_synth/shamal_eq.v: $(TOP_BUILD)/1_synth/inputs.sha
	$(call top_run,1_synth,,export LEF_FILES='$(strip $(TILE_LEF_FILES))' LIB_FILES='$(strip $(TILE_LIB_FILES))'; \
	    $(call SYNTH_RUN,$(TOP_BUILD)/1_synth/run.json,tools/synth_top.tcl))

# Floorplan
$(TOP_BUILD)/2_floorplan/inputs.sha: $(TOP_BUILD)/1_synth/shamal_eq.v $(TOP_VIEW_INPUTS) FORCE
	$(call top_stamp,$< $(TOP_VIEW_INPUTS) $(TOP_COMMON) flow/top/floorplan.tcl,$(TOP_KIT) $(TOP_FLOORPLAN))

$(TOP_BUILD)/2_floorplan/shamal_eq.odb: $(TOP_BUILD)/2_floorplan/inputs.sha
	$(call top_run,2_floorplan,1_synth,$(call PNR_RUN,flow/top/floorplan.tcl,top_floorplan))

# Power grid
$(TOP_BUILD)/3_pdn/inputs.sha: $(TOP_BUILD)/2_floorplan/shamal_eq.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) flow/top/pdn.tcl,$(TOP_KIT) $(TOP_PDN))

$(TOP_BUILD)/3_pdn/shamal_eq.odb: $(TOP_BUILD)/3_pdn/inputs.sha
	$(call top_run,3_pdn,2_floorplan,$(call PNR_RUN,flow/top/pdn.tcl,top_pdn))

# Placement
$(TOP_BUILD)/4_place/inputs.sha: $(TOP_BUILD)/3_pdn/shamal_eq.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) flow/top/place.tcl,$(TOP_KIT) $(TOP_PLACE))

$(TOP_BUILD)/4_place/shamal_eq.odb: $(TOP_BUILD)/4_place/inputs.sha
	$(call top_run,4_place,3_pdn,$(call PNR_RUN,flow/top/place.tcl,top_place))

# Picture, drawn by OpenROAD from the DEF
$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place/shamal_eq.odb flow/top/picture.tcl
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(TOP_BUILD)/4_place/shamal_eq.def PICTURE=$@ \
	    PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Floorplan check
$(TOP_BUILD)/4_place/check.rpt: $(TOP_BUILD)/4_place/shamal_eq.odb flow/check_top_floorplan.py FORCE
	python3 flow/check_top_floorplan.py \
	    --def $(TOP_BUILD)/4_place/shamal_eq.def \
	    --tile-lef $(TOP_VIEWS)/eq_tile.lef \
	    --channel-max $(TOP_CHANNEL_MAX) \
	    --aspect $(TOP_CHECK_ASPECT) --aspect-tolerance $(TOP_CHECK_TOLERANCE) \
	    --layers $(TOP_CHECK_LAYERS) \
	    --report $@

top-clean:
	rm -rf $(TOP_BUILD)
