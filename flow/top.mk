# ----------------------------------------------------------------------------
# top.mk: slice top from synthesis to GDS
# ----------------------------------------------------------------------------

# The top takes the kit, Liberty, flavors and flop rules of the tile.
ifndef TILE_BUILD
include flow/tile.mk
endif

# Each setting TOP_NAME reaches the stage scripts as the variable NAME.
TOP_BUILD        := $(GRADE_BUILD)/shamal_eq
TOP_DESIGN       := shamal_eq
TOP_FLOW_DIR     := flow
TOP_PLATFORM_DIR := $(TILE_PLATFORM_DIR)
TOP_PLACE_SITE   := $(TILE_PLACE_SITE)
TOP_THREADS      := 4
TOP_CPUS         ?= 8-11
TOP_SDC_FILE     := constraints/shamal_eq.sdc
TOP_GRADE        := $(GRADE)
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

# Once the routed tile has handed off its LEF and all three timing views,
# the top takes those in place of views of the placed tile.
TOP_TILE_FINAL       := $(TILE_BUILD)/final
TOP_TILE_FINAL_VIEWS := $(TOP_TILE_FINAL)/eq_tile.lef $(foreach corner,$(TOP_CORNERS),$(TOP_TILE_FINAL)/eq_tile_$(corner).lib)
TOP_TILE_FINAL_READY := $(if $(TOP_TILE_ODB),$(if $(filter-out $(wildcard $(TOP_TILE_FINAL_VIEWS)),$(TOP_TILE_FINAL_VIEWS)),,yes))

# Liberty of one corner in the tile's flavors
top_corner_libs = $(subst _SS_,_$(1)_,$(TILE_LIB_FILES))

# ============================================================================
# Kit
# ============================================================================

TOP_LEF_FILES        = $(TILE_LEF_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile.lef)
TOP_LIB_FILES        = $(TILE_LIB_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_SS.lib)
TOP_SLOW_LIB_FILES   = $(TILE_SLOW_LIB_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_SS.lib)
TOP_FAST_LIB_FILES   = $(TILE_FAST_LIB_FILES) $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_FF.lib)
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
TOP_TILE_FAST_LIB = $(if $(TOP_TILE_ODB),$(TOP_VIEWS)/eq_tile_FF.lib)

# Floorplan
TOP_WEST_COLUMN    := 15.0
TOP_EAST_COLUMN    := 20.0
TOP_EAST_LANE      := 2.6
TOP_CHANNEL_MAX    := 12.0
TOP_WEST_LANE      := 7.0

# Width (um) of the region that holds the core side's settings registers in
# the channel below tile (3, 3); none at 1.2 GHz. There the bits stayed
# together without it, and with it the placement of the top moved so that
# din_valid missed the input gates' setup by 6.8 ps at sign-off (run R29).
TOP_SETTINGS_WIDTH := $(if $(filter 1200,$(GRADE)),0,24)
TOP_EAST_MOUTH     := 20.0
TOP_TRUNK_WINDOW   := 2.16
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
TOP_PDN_MESH_WIDTH    := 2.0
TOP_PDN_M8_SPACING    := 3.0
TOP_PDN_M8_PITCH      := 10.0
TOP_PDN_M8_OFFSET     := 4.0
TOP_PDN_M9_SPACING    := 4.25
TOP_PDN_M9_PITCH      := 12.5
TOP_PDN_M9_OFFSET     := 5.0
TOP_PDN_M6_M7_CUT     := 0.078
TOP_PDN_M8_M9_CUT     := 0.114
TOP_PDN_M8_RESISTANCE := 8.4e-3
TOP_PDN_M9_RESISTANCE := 8.9e-3

# Placement
TOP_PLACE_DENSITY      := 0.60
TOP_PICTURE_RESOLUTION := 0.15

# Scan
# Chains run in lanes of eight rows, turning at each end. Chain 32 ends in
# the lowest 8.64 um of the east column, beside its scan_out pin.
TOP_SCAN_LANE_HEIGHT := 2.16
TOP_SCAN_TAIL_HEIGHT := 8.64

# Spare cells (plan section 10): a cluster in each square of a 7 x 5 grid
# over the die that holds the top's own logic, one for each 1,000 logic
# cells of a square, in equal parts along its longer side, and a cluster of
# each gate form's gates for each of its rails beside the registers it names
TOP_SPARE_KINDS      := $(SPARE_CELLS) buf:BUFx4_ASAP7_75t_R:1 flop:SDFHx1_ASAP7_75t_R:2
TOP_SPARE_GRID       := 7 5
TOP_SPARE_AREA       := die
TOP_SPARE_TIE        := $(TILE_SPARE_TIE)
TOP_SPARE_TIE_COUNT  := $(TILE_SPARE_TIE_COUNT)
TOP_SPARE_TIE_FANOUT := $(TILE_SPARE_TIE_FANOUT)
TOP_SPARE_CELLS_PER_CLUSTER := 1000
TOP_SPARE_REACH      := 50
TOP_SPARE_FORMS      := flow/spare_forms/eco2_metal_only.txt
TOP_SPARE_SHARE      := 1 3

# Clock tree and repair
# The trunk to the tiles is built of one cell, and each side that reaches
# its registers early is delayed by the smallest buffer, to within the
# balance tolerance (ps). The own registers' trees go up to BUFx8, as the
# tile's do (run R13). Hold repair may use the kit's delay cells, which
# padded the same ends with 3,241 cells and 0.47 mW where buffers took
# 4,068 and 1.05 mW (run R13).
TOP_CTS_WIRE_LAYERS       := M6 M5
TOP_CTS_ROOT_BUFFER       := BUFx8_ASAP7_75t_L
TOP_CTS_BUFFERS           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
TOP_CTS_TRUNK_BUFFER      := BUFx12f_ASAP7_75t_L
TOP_CTS_PAD_BUFFER        := BUFx2_ASAP7_75t_L
TOP_CTS_MAX_SKEW          := 30
TOP_CTS_BALANCE_TOLERANCE := 10
TOP_CTS_SETUP_MARGIN      := 10
TOP_CTS_HOLD_MARGIN       := 20
TOP_HOLD_CELLS            := $(TILE_HOLD_CELLS)

# Routing
# Signals route on M2 to M7 and reach the cells' pins from M2. Wires that
# the router laid on M1 beside the cells' own M1 broke the kit's rule on V0
# width (V0.M1.AUX.3) at sign-off.
# Sign-off's extraction reads setup and hold about 11 ps worse than the
# estimate on global routes, so both margins are 20 ps.
TOP_ROUTE_ADJUSTMENTS  := M2-M7 0.0
TOP_ROUTE_BOTTOM_LAYER := M2
TOP_ROUTE_SETUP_MARGIN := 20
TOP_ROUTE_HOLD_MARGIN  := 20
TOP_ROUTE_RECOVER_MARGIN := 20

# ECO
# Sign-off reads hold about 9 ps worse than the flow's own extraction, and
# the routed slice missed it by up to 12 ps at SS before this stage.
TOP_ECO_HOLD_MARGIN := 20
TOP_ECO_SETUP_MARGIN := 10

# Flat timing counts the input budgets from the mean arrival over every
# register of the slice, about 20 ps before the top's own mean at FF. At
# that mean the broadcast inputs and the scan input of chain 33 missed hold
# by up to 6.4 ps (run R14), so the ECO pads the inputs that end at the
# top's own registers by this much more (ps).
TOP_ECO_PORT_HOLD_MARGIN := 15
# Delay cells on paths that miss setup by this margin (ps) step down while
# their hold slack, the port margin above included, stays above the trim's.
# At 1.125 GHz the flow reads the broadcast inputs' setup about 16 ps above
# sign-off, whose reference register clocks 20 ps later, and a path at
# +10.9 ps in the flow with 46 ps of hold missed setup by 4.8 ps at
# sign-off (run R29), so that grade trims up to 30 ps.
TOP_ECO_TRIM_SETUP_MARGIN := $(if $(filter 1200,$(GRADE)),10,30)
TOP_ECO_TRIM_HOLD_MARGIN  := 10

# Finish
# The slice's GDS takes the kit's cells and the routed tile's own GDS.
TOP_FILL_CELLS         := $(TILE_FILL_CELLS)
TOP_TILE_GDS           := $(TOP_TILE_FINAL)/eq_tile.gds
TOP_FINAL_RESOLUTION   := 0.15

# Floorplan check
TOP_CHECK_ASPECT    := 1.4
TOP_CHECK_TOLERANCE := 0.05
TOP_CHECK_LAYERS    := M1 M2 M3 M4 M5 M6 M7

# ============================================================================
# Stages
# ============================================================================

TOP_KIT       := GRADE DESIGN FLOW_DIR PLATFORM_DIR PLACE_SITE THREADS SDC_FILE SIGNOFF_MODE LEF_FILES LIB_FILES SLOW_LIB_FILES \
    FAST_LIB_FILES LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
TOP_SYNTH     := DESIGN THREADS SDC_FILE LEF_FILES LIB_FILES RTL_FILES RESET_INPUTS DONT_USE TILE_LIB TILE_LEF
TOP_FLOORPLAN := WEST_COLUMN WEST_LANE EAST_MOUTH TRUNK_WINDOW EAST_COLUMN EAST_LANE SETTINGS_WIDTH CHANNEL_MAX NORTH_MARGIN HALO_X HALO_Y TAP_CELL TAP_DISTANCE SIDE_PIN_LAYER EDGE_PIN_LAYER PIN_CORNER
TOP_PDN       := HALO_X HALO_Y $(patsubst TOP_%,%,$(sort $(filter TOP_PDN_%,$(.VARIABLES))))
TOP_PLACE     := PLACE_DENSITY
TOP_SCAN      := SCAN_LANE_HEIGHT SCAN_TAIL_HEIGHT $(patsubst TOP_%,%,$(sort $(filter TOP_SPARE_%,$(.VARIABLES))))
TOP_CTS       := TILE_LIB TILE_FAST_LIB $(patsubst TOP_%,%,$(sort $(filter TOP_CTS_%,$(.VARIABLES)))) HOLD_CELLS
TOP_ROUTE     := $(patsubst TOP_%,%,$(sort $(filter TOP_ROUTE_%,$(.VARIABLES)))) CTS_WIRE_LAYERS HOLD_CELLS
TOP_ECO       := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_HOLD_MARGIN ECO_TRIM_SETUP_MARGIN ECO_TRIM_HOLD_MARGIN CTS_WIRE_LAYERS HOLD_CELLS
TOP_FINISH    := FILL_CELLS
TOP_ALL       := $(sort $(TOP_KIT) $(TOP_SYNTH) $(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACE) $(TOP_SCAN) $(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO) $(TOP_FINISH))

top_exports = $(foreach name,$(TOP_ALL),$(name)='$(strip $(TOP_$(name)))')

.PHONY: top-synth top-views top-floorplan top-pdn top-place top-scan top-cts top-route top-eco top-final top-picture top-check top-spares top-spares-fault \
    top-spares-scan top-spares-scan-fault top-clean

top-synth:     $(TOP_BUILD)/1_synth/shamal_eq.v
top-views:     $(TOP_VIEWS)/eq_tile.lef
top-floorplan: $(TOP_BUILD)/2_floorplan/shamal_eq.odb
top-pdn:       $(TOP_BUILD)/3_pdn/shamal_eq.odb
top-place:     $(TOP_BUILD)/4_place/shamal_eq.odb
top-scan:      $(TOP_BUILD)/5_scan/shamal_eq.odb
top-cts:       $(TOP_BUILD)/6_cts/shamal_eq.odb
top-route:     $(TOP_BUILD)/7_route/shamal_eq.odb
top-eco:       $(TOP_BUILD)/8_eco/shamal_eq.odb
top-final:     $(TOP_BUILD)/final/shamal_eq.odb $(TOP_BUILD)/final/shamal_eq.gds $(TOP_BUILD)/final/shamal_eq.png \
    $(TOP_BUILD)/lef/shamal_eq.lef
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

# Tile views, one session for each corner, or the routed tile's own
# The routed tile's files are hashed but never made from here, so the top
# never runs the tile's stages.
ifeq ($(TOP_TILE_FINAL_READY),yes)
$(TOP_VIEWS)/inputs.sha: FORCE
	$(call top_stamp,$(TOP_TILE_FINAL_VIEWS),)

$(TOP_VIEWS)/eq_tile_%.lib: $(TOP_VIEWS)/inputs.sha
	@echo "shamal_eq: views/$* from $(TOP_TILE_FINAL)"
	@cp $(TOP_TILE_FINAL)/eq_tile_$*.lib $@
	@if [ $* = $(TOP_LEF_CORNER) ]; then cp $(TOP_TILE_FINAL)/eq_tile.lef $(TOP_VIEWS)/eq_tile.lef; fi
else
$(TOP_VIEWS)/inputs.sha: $(TOP_TILE_ODB) FORCE
	$(call top_stamp,$(TOP_TILE_ODB) $(TILE_SDC_FILE) flow/top/abstract.tcl tools/tools.mk flow/common.tcl,$(TOP_KIT))

$(TOP_VIEWS)/eq_tile_%.lib: $(TOP_VIEWS)/inputs.sha
	$(call top_run,views/$*,,export VIEWS_DIR=$(TOP_VIEWS) TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TILE_SDC_FILE) \
	    VIEW_CORNER=$* LEF_CORNER=$(TOP_LEF_CORNER) LIB_FILES='$(strip $(call top_corner_libs,$*))'; \
	    $(call PNR_RUN,flow/top/abstract.tcl,top_abstract))
endif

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

# Scan
$(TOP_BUILD)/5_scan/inputs.sha: $(TOP_BUILD)/4_place/shamal_eq.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) flow/top/scan.tcl flow/spares.tcl $(TOP_SPARE_FORMS),$(TOP_KIT) $(TOP_SCAN))

$(TOP_BUILD)/5_scan/shamal_eq.odb: $(TOP_BUILD)/5_scan/inputs.sha
	$(call top_run,5_scan,4_place,$(call PNR_RUN,flow/top/scan.tcl,top_scan))

# Clock tree
$(TOP_BUILD)/6_cts/inputs.sha: $(TOP_BUILD)/5_scan/shamal_eq.odb $(TILE_MENDED_LIBS) $(TOP_ACTIVITY) FORCE
	$(call top_stamp,$< $(TILE_MENDED_LIBS) $(TOP_COMMON) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_ACTIVITY) flow/top/cts.tcl,$(TOP_KIT) $(TOP_CTS))

$(TOP_BUILD)/6_cts/shamal_eq.odb: $(TOP_BUILD)/6_cts/inputs.sha
	$(call top_run,6_cts,5_scan,$(call PNR_RUN,flow/top/cts.tcl,top_cts))

# Routing
$(TOP_BUILD)/7_route/inputs.sha: $(TOP_BUILD)/6_cts/shamal_eq.odb $(TILE_MENDED_LIBS) $(TOP_ACTIVITY) FORCE
	$(call top_stamp,$< $(TILE_MENDED_LIBS) $(TOP_COMMON) $(TOP_ACTIVITY) flow/top/route.tcl flow/recover_vt.tcl,$(TOP_KIT) $(TOP_ROUTE))

$(TOP_BUILD)/7_route/shamal_eq.odb: $(TOP_BUILD)/7_route/inputs.sha
	$(call top_run,7_route,6_cts,$(call PNR_RUN,flow/top/route.tcl,top_route))

# Hold repair on the routed database
$(TOP_BUILD)/8_eco/inputs.sha: $(TOP_BUILD)/7_route/shamal_eq.odb $(TILE_MENDED_LIBS) $(TOP_ACTIVITY) FORCE
	$(call top_stamp,$< $(TILE_MENDED_LIBS) $(TOP_COMMON) $(TOP_ACTIVITY) flow/top/eco.tcl,$(TOP_KIT) $(TOP_ECO))

$(TOP_BUILD)/8_eco/shamal_eq.odb: $(TOP_BUILD)/8_eco/inputs.sha
	$(call top_run,8_eco,7_route,$(call PNR_RUN,flow/top/eco.tcl,top_eco))

# Fill, final database, DEF and netlist
$(TOP_BUILD)/final/inputs.sha: $(TOP_BUILD)/8_eco/shamal_eq.odb $(TILE_MENDED_LIBS) FORCE
	$(call top_stamp,$< $(TILE_MENDED_LIBS) $(TOP_COMMON) flow/top/finish.tcl,$(TOP_KIT) $(TOP_FINISH))

$(TOP_BUILD)/final/shamal_eq.odb: $(TOP_BUILD)/final/inputs.sha
	$(call top_run,final,8_eco,$(call PNR_RUN,flow/top/finish.tcl,top_finish))

# GDS, merged by KLayout from the DEF, the kit's cells and the tile. The
# tile's copies of kit cells are then joined to the kit's own.
$(TOP_BUILD)/final/shamal_eq.gds: $(TOP_BUILD)/final/shamal_eq.odb flow/tile/stream.py flow/top/merge.py
	{ python3 flow/tile/stream.py --def $(TOP_BUILD)/final/shamal_eq.def --technology $(TILE_KLAYOUT_TECH) \
	    --lef $(TOP_LEF_FILES) --cells $(TILE_GDS_FILES) $(TOP_TILE_GDS) --out $@ \
	    && python3 flow/top/merge.py --gds $@; } \
	    > $(TOP_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/stream.log; rm -f $@; exit 1; }

# Abstract of the routed slice
$(TOP_BUILD)/lef/shamal_eq.lef: $(TOP_BUILD)/final/shamal_eq.odb flow/top/lef.tcl
	$(call top_run,lef,final,$(call PNR_RUN,flow/top/lef.tcl,top_lef))

# Final picture
$(TOP_BUILD)/final/shamal_eq.png: $(TOP_BUILD)/final/shamal_eq.odb flow/top/picture.tcl
	LEF_FILES='$(strip $(TOP_LEF_FILES))' PICTURE_DEF=$(TOP_BUILD)/final/shamal_eq.def PICTURE=$@ \
	    PICTURE_RESOLUTION=$(TOP_FINAL_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1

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

# Spare cells of the routed top against the plan, with the area share and
# each gate form's spares beside its registers, and once with a spare taken
# out of a cluster, which must fail. $(3), where given, lists the spares
# that the forms' gates take.
top_spare_check = python3 flow/check_spares.py --def $(1) --lef $(TOP_LEF_FILES) --kinds '$(TOP_SPARE_KINDS)' \
    --tie $(TOP_SPARE_TIE) --tie-count $(TOP_SPARE_TIE_COUNT) --tie-fanout $(TOP_SPARE_TIE_FANOUT) \
    --grid '$(TOP_SPARE_GRID)' --reach $(TOP_SPARE_REACH) --share $(TOP_SPARE_SHARE) \
    $(addprefix --form ,$(TOP_SPARE_FORMS)) $(if $(3),--form-list $(3)) --report $(2)

# The forms' fault: the same layout without the spares that the forms'
# gates take, as the grid alone would leave the registers, must fail the
# forms' lines. $(1) is the stage's folder.
define top_spare_form_fault
@$(call top_spare_check,$(1)/shamal_eq.def,$(1)/spares_form_base.rpt,$(1)/spares_form_base.txt) > /dev/null || true
@awk '{ print $$5 }' $(1)/spares_form_base.txt > $(1)/spares_form_fault.names
@test -s $(1)/spares_form_fault.names || { echo "top-spares: no spare taken by a form in $(1)"; exit 1; }
@perl -e 'open(my $$names, "<", shift) or die; my %drop = map { chomp; ($$_, 1) } <$$names>; \
    while (<>) { next if /^\s*- (\S+) / && $$drop{$$1}; print }' \
    $(1)/spares_form_fault.names $(1)/shamal_eq.def > $(1)/spares_form_fault.def
@if $(call top_spare_check,$(1)/spares_form_fault.def,$(1)/spares_form_fault.rpt) > /dev/null; then \
    echo "top-spares: the spare check passed $(1) without the $$(wc -l < $(1)/spares_form_fault.names) spares of the forms"; exit 1; fi
@grep '^FAIL  form ' $(1)/spares_form_fault.rpt
@echo "top-spares: the spare check caught $(1) without the $$(wc -l < $(1)/spares_form_fault.names) spares of the forms"
endef

top-spares: $(TOP_BUILD)/final/shamal_eq.odb flow/check_spares.py $(TOP_SPARE_FORMS)
	@$(call top_spare_check,$(TOP_BUILD)/final/shamal_eq.def,$(TOP_BUILD)/final/spares.rpt,$(TOP_BUILD)/final/spares_forms.txt)

top-spares-fault: $(TOP_BUILD)/final/shamal_eq.odb flow/check_spares.py $(TOP_SPARE_FORMS)
	@perl -ne 'if (!$$done && /^\s*- spare_\S+_nand2_0 /) { $$done = 1; next } print' \
	    $(TOP_BUILD)/final/shamal_eq.def > $(TOP_BUILD)/final/spares_fault.def
	@if cmp -s $(TOP_BUILD)/final/shamal_eq.def $(TOP_BUILD)/final/spares_fault.def; then \
	    echo "top-spares-fault: no spare NAND2 to take out"; exit 1; fi
	@if $(call top_spare_check,$(TOP_BUILD)/final/spares_fault.def,$(TOP_BUILD)/final/spares_fault.rpt) > /dev/null; then \
	    echo "top-spares-fault: the spare check passed a cluster without its first NAND2"; exit 1; fi
	@grep '^FAIL  kinds' $(TOP_BUILD)/final/spares_fault.rpt
	@echo "top-spares-fault: the spare check caught the cluster without its first NAND2"
	$(call top_spare_form_fault,$(TOP_BUILD)/final)

# The same on the placed top after the scan stage, which places the spares
top-spares-scan: $(TOP_BUILD)/5_scan/shamal_eq.odb flow/check_spares.py $(TOP_SPARE_FORMS)
	@$(call top_spare_check,$(TOP_BUILD)/5_scan/shamal_eq.def,$(TOP_BUILD)/5_scan/spares_check.rpt,$(TOP_BUILD)/5_scan/spares_forms.txt)

top-spares-scan-fault: $(TOP_BUILD)/5_scan/shamal_eq.odb flow/check_spares.py $(TOP_SPARE_FORMS)
	$(call top_spare_form_fault,$(TOP_BUILD)/5_scan)

top-clean:
	rm -rf $(TOP_BUILD)
