# ----------------------------------------------------------------------------
# tile.mk: equalizer tile from synthesis to GDS and views
# ----------------------------------------------------------------------------

ifndef GRADE_BUILD
include flow/grade.mk
endif
ifndef PNR_RUN
include tools/tools.mk
endif
ifndef TILE_ACTIVITY
include flow/activity.mk
endif

# Each setting TILE_NAME reaches the stage scripts as the variable NAME.
TILE_BUILD        ?= $(GRADE_BUILD)/eq_tile
FLOW_HOME         ?= /opt/orfs/flow
TILE_DESIGN       := eq_tile
TILE_FLOW_DIR     := flow
TILE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_PLACE_SITE   := asap7sc7p5t
TILE_THREADS      := 6
TILE_SDC_FILE     := constraints/eq_tile.sdc
TILE_GRADE        := $(GRADE)

# ============================================================================
# Kit
# ============================================================================

# Slow corner (SS, 0.63 V, 100 C) in the three flavors; RVT comes first and
# sets the units.
TILE_FLAVORS := R L SL
TILE_LIB_DIR := $(TILE_PLATFORM_DIR)/lib/NLDM
TILE_LEF_FILES := $(TILE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,$(TILE_FLAVORS),$(TILE_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TILE_LIB_FILES := $(foreach flavor,$(TILE_FLAVORS), \
    $(TILE_LIB_DIR)/asap7sc7p5t_AO_$(flavor)VT_SS_nldm_211120.lib.gz \
    $(TILE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)VT_SS_nldm_220122.lib.gz \
    $(TILE_LIB_DIR)/asap7sc7p5t_OA_$(flavor)VT_SS_nldm_211120.lib.gz \
    $(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)VT_SS_nldm_220123.lib \
    $(TILE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)VT_SS_nldm_211120.lib.gz)

# From the clock tree on, the slow and fast corners are timed together and
# the views are written at every corner. In their sequential files the
# clock gate's open arc is mended as sign-off mends it: held open by the
# test enable, the gate otherwise passes no rising edge, and the registers
# behind it go untimed in shift mode. The copies lie in the build folder.
TILE_KIT_DIR        := $(TILE_BUILD)/kit
tile_corner_libs     = $(foreach lib,$(subst _SS_,_$(1)_,$(TILE_LIB_FILES)), \
    $(if $(findstring _SEQ_,$(lib)),$(TILE_KIT_DIR)/$(notdir $(lib)),$(lib)))
TILE_SLOW_LIB_FILES := $(strip $(call tile_corner_libs,SS))
TILE_FAST_LIB_FILES := $(strip $(call tile_corner_libs,FF))
TILE_MENDED_LIBS    := $(filter $(TILE_KIT_DIR)/%,$(foreach corner,SS TT FF,$(call tile_corner_libs,$(corner))))

# ============================================================================
# Settings by stage
# ============================================================================

# Synthesis
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. The
# smallest drive strengths crowd the pins of M1, as in the kit's own flow.
# The sources are those of the tile's design description.
TILE_RTL ?= $(if $(wildcard designs/eq_tile.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/eq_tile.json"))["files"]))'))
TILE_RTL_FILES       = $(TILE_RTL)
TILE_RESET_INPUTS   := rst
TILE_DONT_USE       := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
TILE_LAYOUT_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# Floorplan
# The outline was sized from the synthesized area at 58% utilization and
# frozen with the RTL at commit 569bad3; it stays, whatever later synthesis
# gives.
TILE_UTILIZATION     := 0.58
TILE_DIE_UM          := 81.648 60.480
TILE_ASPECT          := 86 62
TILE_MARGIN_X        := 0.540
TILE_MARGIN_Y        := 0.540
TILE_STEP_X          := 0.432
TILE_STEP_Y          := 2.160
TILE_TAP_CELL        := TAPCELL_ASAP7_75t_R
TILE_TAP_DISTANCE    := 25
TILE_SIDE_PIN_LAYER  := M4
TILE_SOUTH_PIN_LAYER := M5
TILE_PIN_CORNER      := 1.0
TILE_WEST_ORDER      := sample_valid sample result_valid result grad_seen grad_sum grad_rd \
    grad_en grad_index coef_wr coef_index coef_value
TILE_SOUTH_ORDER     := tile_row tile_col clk rst scan_en
TILE_SOUTH_PITCH     := 1.5
TILE_SIGNAL_LAYERS   := M2-M6
TILE_CLOCK_LAYERS    := M5-M6

# Scan
TILE_SCAN_CHAINS := 8
TILE_SCAN_LANES  := 3

# Power grid
TILE_PDN_RAIL_WIDTH         := 0.018
TILE_PDN_VERTICAL_LAYER     := M5
TILE_PDN_VERTICAL_WIDTH     := 0.120
TILE_PDN_VERTICAL_SPACING   := 0.072
TILE_PDN_VERTICAL_PITCH     := 2.700
TILE_PDN_VERTICAL_OFFSET    := 0.300
TILE_PDN_HORIZONTAL_LAYER   := M6
TILE_PDN_HORIZONTAL_WIDTH   := 0.288
TILE_PDN_HORIZONTAL_SPACING := 0.096
TILE_PDN_HORIZONTAL_PITCH   := 5.400
TILE_PDN_HORIZONTAL_OFFSET  := 0.513

# Register placement
TILE_REGISTER_SAMPLE           := sample_q
TILE_REGISTER_COEF             := u_coefs.coef_q
TILE_REGISTER_ACC              := u_gradient.acc_q
TILE_REGISTER_SEEN             := u_gradient.seen_q
TILE_REGISTER_COEF_BITS        := 10
TILE_REGISTER_ACC_BITS         := 16
TILE_REGISTER_SAMPLE_COLUMNS   := 2
TILE_REGISTER_COEF_X           := 0.30
TILE_REGISTER_ACC_X            := 0.75
TILE_REGISTER_ACC_ROWS_PER_BIT := 2
TILE_REGISTER_COLUMN_STEP      := 1.836
TILE_REGISTER_COLUMN_GAP       := 0.324
TILE_REGISTER_GATE_COLUMNS     := 8
TILE_REGISTER_GATE_STEP        := 1.350

# Placement
TILE_PLACE_DENSITY := 0.66
TILE_PLACE_SEED    := 1
TILE_PORT_BUFFER   := BUFx2_ASAP7_75t_R
TILE_GATE_ADVANCE  := 100

# Spare cells (plan section 10): a cluster in each square of a 5 x 4 grid
# over the core
SPARE_CELLS := inv:INVx2_ASAP7_75t_R:2 nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 \
    aoi22:AOI22x1_ASAP7_75t_R:1 oai22:OAI22x1_ASAP7_75t_R:1 xor2:XOR2x2_ASAP7_75t_R:1 \
    ao22:AO22x1_ASAP7_75t_R:1
TILE_SPARE_KINDS      := $(SPARE_CELLS) fa:FAx1_ASAP7_75t_R:1 buf:BUFx4_ASAP7_75t_R:1 flop:SDFHx1_ASAP7_75t_R:1
TILE_SPARE_GRID       := 5 4
TILE_SPARE_AREA       := core
TILE_SPARE_TIE        := TIELOx1_ASAP7_75t_R
TILE_SPARE_TIE_COUNT  := 2
TILE_SPARE_TIE_FANOUT := 16
TILE_SPARE_REACH      := 15

# Clock tree and repair
# The tree is estimated with the RC of its own layers, horizontal first.
# Its cells go up to BUFx8, and a leaf drives up to 64 registers: each gated
# branch took a BUFx16f at its root and BUFx12f leaves for 25 to 30
# registers, and the tree 13.7% of the tile's power (runs R10 and R11).
# Hold repair alone may use the kit's delay cells.
TILE_CTS_WIRE_LAYERS  := M6 M5
TILE_CTS_ROOT_BUFFER  := BUFx8_ASAP7_75t_L
TILE_CTS_BUFFERS      := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
TILE_CTS_CLUSTER_SIZE := 64
TILE_CTS_MAX_SKEW     := 30
TILE_CTS_SETUP_MARGIN := 10
TILE_CTS_HOLD_MARGIN  := 10
TILE_HOLD_CELLS       := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
# The global router's capacity already leaves out the tracks under the
# grid's rails and straps, 26 to 32% of each layer. No further share is
# taken off: at 10% the accumulator block overflowed and detailed routing
# kept a short, at the kit flow's 25% 150 edges overflowed, and with none
# the tile routes clean.
TILE_ROUTE_ADJUSTMENTS  := M2-M6 0.0
TILE_ROUTE_SETUP_MARGIN := 10
TILE_ROUTE_HOLD_MARGIN  := 5

# Threshold voltage recovery after repair keeps this setup slack (ps) on
# the global routes, and the hold margin above. At full load the LVT to RVT
# pass and the registers' own flavors save about 0.2 mW of the tile's 13.4
# (run R28), so both join the SLVT to LVT pass.
TILE_ROUTE_RECOVER_MARGIN    := 20
TILE_ROUTE_RECOVER_PASSES    := SL L L R
TILE_ROUTE_RECOVER_REGISTERS := 1

# Finish
# Plain fillers of each flavor close every row, since a gap takes the
# implant of its neighbours. The views are written at each corner.
TILE_FILL_CELLS         := $(foreach flavor,$(TILE_FLAVORS),FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
TILE_VIEW_CORNERS       := SS TT FF
TILE_KLAYOUT_TECH       := $(TILE_PLATFORM_DIR)/KLayout/asap7.lyt
TILE_GDS_FILES          := $(foreach flavor,$(TILE_FLAVORS),$(TILE_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TILE_PICTURE_RESOLUTION := 0.1

# Floorplan and scan check
# The utilization is held from 4 points below the planned 58% up to the
# synthesized area, each flop at its scan twin's size, plus these shares of
# the core. Each is its share in run R14 rounded up to the next quarter
# point above it. The tree and hold shares count in the routed check only.
TILE_CHECK_UTILIZATION_MIN  := 0.54
TILE_CHECK_TAP_ALLOWANCE    := 0.0050
TILE_CHECK_SCAN_ALLOWANCE   := 0.0025
TILE_CHECK_REPAIR_ALLOWANCE := 0.0300
TILE_CHECK_TREE_ALLOWANCE   := 0.0075
TILE_CHECK_HOLD_ALLOWANCE   := 0.0125
TILE_CHECK_SPARE_ALLOWANCE  := 0.0100
TILE_CHECK_DISPLACEMENT     := 2.0
TILE_CHECK_TOP_LAYER        := M6

# ============================================================================
# Stages
# ============================================================================

TILE_KIT       := GRADE DESIGN FLOW_DIR PLATFORM_DIR PLACE_SITE THREADS SDC_FILE LEF_FILES LIB_FILES \
    SLOW_LIB_FILES FAST_LIB_FILES LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS
TILE_SYNTH     := DESIGN THREADS SDC_FILE LEF_FILES LIB_FILES RTL_FILES RESET_INPUTS DONT_USE \
    ACTIVITY ACTIVITY_SCOPE
TILE_FLOORPLAN := UTILIZATION DIE_UM ASPECT MARGIN_X MARGIN_Y STEP_X STEP_Y TAP_CELL TAP_DISTANCE \
    SIDE_PIN_LAYER SOUTH_PIN_LAYER PIN_CORNER WEST_ORDER SOUTH_ORDER SOUTH_PITCH \
    PDN_VERTICAL_PITCH PDN_VERTICAL_OFFSET PDN_VERTICAL_WIDTH PDN_VERTICAL_SPACING
TILE_SCAN      := SCAN_CHAINS SCAN_LANES
TILE_PDN       := $(patsubst TILE_%,%,$(sort $(filter TILE_PDN_%,$(.VARIABLES))))
TILE_REGISTERS := $(patsubst TILE_%,%,$(sort $(filter TILE_REGISTER_%,$(.VARIABLES))))
TILE_PLACE     := SCAN_CHAINS SCAN_LANES PLACE_DENSITY PLACE_SEED GATE_ADVANCE PORT_BUFFER \
    $(patsubst TILE_%,%,$(sort $(filter TILE_SPARE_%,$(.VARIABLES))))
TILE_CTS       := $(patsubst TILE_%,%,$(sort $(filter TILE_CTS_%,$(.VARIABLES)))) HOLD_CELLS
TILE_ROUTE     := $(patsubst TILE_%,%,$(sort $(filter TILE_ROUTE_%,$(.VARIABLES)))) CTS_WIRE_LAYERS HOLD_CELLS
TILE_FINISH    := FILL_CELLS
TILE_CHECK     := CHECK_UTILIZATION_MIN CHECK_TAP_ALLOWANCE CHECK_SCAN_ALLOWANCE CHECK_SPARE_ALLOWANCE CHECK_REPAIR_ALLOWANCE \
    CHECK_TREE_ALLOWANCE CHECK_HOLD_ALLOWANCE CHECK_TOP_LAYER CHECK_DISPLACEMENT SIDE_PIN_LAYER \
    SOUTH_PIN_LAYER SOUTH_ORDER SOUTH_PITCH PDN_HORIZONTAL_LAYER SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS LEF_FILES
TILE_ALL       := $(sort $(TILE_KIT) $(TILE_SYNTH) $(TILE_FLOORPLAN) $(TILE_SCAN) $(TILE_PDN) $(TILE_REGISTERS) $(TILE_PLACE) $(TILE_CTS) \
    $(TILE_ROUTE) $(TILE_FINISH) $(TILE_CHECK))

tile_exports = $(foreach name,$(TILE_ALL),$(name)='$(strip $(TILE_$(name)))')

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-registers tile-place tile-check tile-depth tile-check-fault tile-spares tile-spares-final tile-spares-fault tile-cts tile-route \
    tile-final tile-clean FORCE

tile-synth:     $(TILE_BUILD)/1_synth/eq_tile.v
tile-floorplan: $(TILE_BUILD)/2_floorplan/eq_tile.odb
tile-scan:      $(TILE_BUILD)/3_scan/eq_tile.odb
tile-pdn:       $(TILE_BUILD)/4_pdn/eq_tile.odb
tile-registers: $(TILE_BUILD)/5_registers/eq_tile.odb
tile-place:     $(TILE_BUILD)/6_place/eq_tile.odb
tile-check:     $(TILE_BUILD)/6_place/check.rpt
tile-depth:     $(TILE_BUILD)/6_place/stage_depth.txt
tile-cts:       $(TILE_BUILD)/7_cts/eq_tile.odb
tile-route:     $(TILE_BUILD)/8_route/eq_tile.odb
tile-final:     $(TILE_BUILD)/final/eq_tile.odb $(TILE_BUILD)/final/eq_tile.gds \
    $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_BUILD)/final/eq_tile_$(corner).lib) \
    $(TILE_BUILD)/final/eq_tile.png $(TILE_BUILD)/final/check.rpt

# A stage runs again when the hash of its inputs and settings changes, not
# when a file is only touched: the stamp keeps its date while its content
# stays the same.
define tile_stamp
@mkdir -p $(@D)
@{ $(foreach name,$(2),echo '$(name)=$(strip $(TILE_$(name)))';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Stage log, run time and a short tail on failure.
define tile_run
@echo "eq_tile: $(1)"
@start=$$(date +%s); \
 export $(tile_exports) STAGE_DIR=$(TILE_BUILD)/$(1) PREVIOUS_DIR=$(TILE_BUILD)/$(2) SYNTH_DIR=$(TILE_BUILD)/1_synth; \
 { $(3); } > $(TILE_BUILD)/$(1)/log.txt 2>&1 \
 || { tail -n 40 $(TILE_BUILD)/$(1)/log.txt; exit 1; }; \
 echo "$$(( $$(date +%s) - start ))" > $(TILE_BUILD)/$(1)/seconds.txt
endef

TILE_COMMON := flow/tile.mk tools/tools.mk flow/common.tcl $(TILE_SDC_FILE)

$(TILE_BUILD)/1_synth/inputs.sha: $(TILE_ACTIVITY) FORCE
	$(call tile_stamp,$(TILE_RTL) $(TILE_SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(TILE_ACTIVITY),$(TILE_SYNTH))

$(TILE_BUILD)/1_synth/eq_tile.v: $(TILE_BUILD)/1_synth/inputs.sha
	$(call tile_run,1_synth,,$(call SYNTH_RUN,$(TILE_BUILD)/1_synth/run.json,,TILE))

$(TILE_BUILD)/2_floorplan/inputs.sha: $(TILE_BUILD)/1_synth/eq_tile.v FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/floorplan.tcl,$(TILE_KIT) $(TILE_FLOORPLAN))

$(TILE_BUILD)/2_floorplan/eq_tile.odb: $(TILE_BUILD)/2_floorplan/inputs.sha
	$(call tile_run,2_floorplan,1_synth,$(call PNR_RUN,flow/tile/floorplan.tcl,floorplan))

$(TILE_BUILD)/3_scan/inputs.sha: $(TILE_BUILD)/2_floorplan/eq_tile.odb FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/scan.tcl,$(TILE_KIT) $(TILE_SCAN))

$(TILE_BUILD)/3_scan/eq_tile.odb: $(TILE_BUILD)/3_scan/inputs.sha
	$(call tile_run,3_scan,2_floorplan,$(call PNR_RUN,flow/tile/scan.tcl,scan))

$(TILE_BUILD)/4_pdn/inputs.sha: $(TILE_BUILD)/3_scan/eq_tile.odb FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/pdn.tcl,$(TILE_KIT) $(TILE_PDN))

$(TILE_BUILD)/4_pdn/eq_tile.odb: $(TILE_BUILD)/4_pdn/inputs.sha
	$(call tile_run,4_pdn,3_scan,$(call PNR_RUN,flow/tile/pdn.tcl,pdn))

$(TILE_BUILD)/5_registers/inputs.sha: $(TILE_BUILD)/4_pdn/eq_tile.odb FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/place_registers.tcl,$(TILE_KIT) $(TILE_REGISTERS))

$(TILE_BUILD)/5_registers/eq_tile.odb: $(TILE_BUILD)/5_registers/inputs.sha
	$(call tile_run,5_registers,4_pdn,$(call PNR_RUN,flow/tile/place_registers.tcl,registers))

$(TILE_BUILD)/6_place/inputs.sha: $(TILE_BUILD)/5_registers/eq_tile.odb FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/place.tcl flow/spares.tcl,$(TILE_KIT) $(TILE_PLACE))

$(TILE_BUILD)/6_place/eq_tile.odb: $(TILE_BUILD)/6_place/inputs.sha
	$(call tile_run,6_place,5_registers,$(call PNR_RUN,flow/tile/place.tcl,place))

# Logic depth either side of each register group at SS, for the power plan
TILE_DEPTH_GROUPS ?= sample_q u_window.operand_q u_window.cube_operand_q u_fir.rail_sum_q u_fir.rail_carry_q \
    u_cube.cube_q u_fir.partial_sum_q u_fir.partial_carry_q u_kernel.product_q u_sum.rounded_q u_slicer.result_q \
    u_slicer.error_q u_gradient.store_q u_gradient.slot_q u_gradient.operand_s5_q u_gradient.cube_s5_q \
    u_gradient.acc_q u_gradient.seen_q u_gradient.grad_sum_q

$(TILE_BUILD)/6_place/stage_depth.txt: $(TILE_BUILD)/6_place/eq_tile.odb flow/tile/stage_depth.tcl
	LEF_FILES='$(strip $(TILE_LEF_FILES))' LIB_FILES='$(TILE_SLOW_LIB_FILES)' PLATFORM_DIR=$(TILE_PLATFORM_DIR) \
	    SDC_FILE=$(TILE_SDC_FILE) DEPTH_DEF=$(TILE_BUILD)/6_place/eq_tile.def DEPTH_REPORT=$@ \
	    DEPTH_GROUPS='$(strip $(TILE_DEPTH_GROUPS))' openroad -no_splash -exit flow/tile/stage_depth.tcl \
	    > $(TILE_BUILD)/6_place/stage_depth.log 2>&1 || { tail -n 5 $(TILE_BUILD)/6_place/stage_depth.log; exit 1; }

# Sequential Liberty with the clock gate's open arc mended
$(TILE_KIT_DIR)/%.lib: $(TILE_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

$(TILE_BUILD)/7_cts/inputs.sha: $(TILE_BUILD)/6_place/eq_tile.odb $(TILE_MENDED_LIBS) $(TILE_ACTIVITY) FORCE
	$(call tile_stamp,$< $(TILE_MENDED_LIBS) $(TILE_COMMON) $(TILE_ACTIVITY) flow/tile/cts.tcl,$(TILE_KIT) $(TILE_CTS))

$(TILE_BUILD)/7_cts/eq_tile.odb: $(TILE_BUILD)/7_cts/inputs.sha
	$(call tile_run,7_cts,6_place,$(call PNR_RUN,flow/tile/cts.tcl,cts))

$(TILE_BUILD)/8_route/inputs.sha: $(TILE_BUILD)/7_cts/eq_tile.odb $(TILE_ACTIVITY) FORCE
	$(call tile_stamp,$< $(TILE_COMMON) $(TILE_ACTIVITY) flow/tile/route.tcl flow/recover_vt.tcl,$(TILE_KIT) $(TILE_ROUTE))

$(TILE_BUILD)/8_route/eq_tile.odb: $(TILE_BUILD)/8_route/inputs.sha
	$(call tile_run,8_route,7_cts,$(call PNR_RUN,flow/tile/route.tcl,route))

$(TILE_BUILD)/final/inputs.sha: $(TILE_BUILD)/8_route/eq_tile.odb FORCE
	$(call tile_stamp,$< $(TILE_COMMON) flow/tile/finish.tcl,$(TILE_KIT) $(TILE_FINISH))

$(TILE_BUILD)/final/eq_tile.odb: $(TILE_BUILD)/final/inputs.sha
	$(call tile_run,final,8_route,$(call PNR_RUN,flow/tile/finish.tcl,finish))

# Timing views, one session for each corner
$(TILE_BUILD)/views/inputs.sha: $(TILE_BUILD)/final/eq_tile.odb $(TILE_MENDED_LIBS) FORCE
	$(call tile_stamp,$< $(TILE_BUILD)/final/eq_tile.spef $(TILE_MENDED_LIBS) $(TILE_COMMON) flow/tile/views.tcl,$(TILE_KIT))

$(TILE_BUILD)/final/eq_tile_%.lib: $(TILE_BUILD)/views/inputs.sha
	@mkdir -p $(TILE_BUILD)/views/$*
	$(call tile_run,views/$*,,export VIEW_CORNER=$* FINAL_DIR=$(TILE_BUILD)/final \
	    LIB_FILES='$(strip $(call tile_corner_libs,$*))'; $(call PNR_RUN,flow/tile/views.tcl,views))

# GDS, merged by KLayout from the DEF and the kit's cells
$(TILE_BUILD)/final/eq_tile.gds: $(TILE_BUILD)/final/eq_tile.odb flow/tile/stream.py
	python3 flow/tile/stream.py --def $(TILE_BUILD)/final/eq_tile.def --technology $(TILE_KLAYOUT_TECH) \
	    --lef $(TILE_LEF_FILES) --cells $(TILE_GDS_FILES) --out $@ \
	    > $(TILE_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(TILE_BUILD)/final/stream.log; exit 1; }

# Picture, drawn by OpenROAD from the DEF
$(TILE_BUILD)/final/eq_tile.png: $(TILE_BUILD)/final/eq_tile.odb flow/tile/picture.tcl
	LEF_FILES='$(strip $(TILE_LEF_FILES))' PICTURE_DEF=$(TILE_BUILD)/final/eq_tile.def PICTURE=$@ \
	    PICTURE_RESOLUTION=$(TILE_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/tile/picture.tcl > $(TILE_BUILD)/final/picture.log 2>&1

# The routed design against the floorplan and scan targets. Utilization is
# that of the routed cells, with the tree and the repairs, before fill.
$(TILE_BUILD)/final/check.rpt: $(TILE_BUILD)/8_route/eq_tile.odb flow/check_floorplan.py FORCE
	@export $(tile_exports); python3 flow/check_floorplan.py --routed \
	    --def $(TILE_BUILD)/8_route/eq_tile.def \
	    --netlist $(TILE_BUILD)/1_synth/eq_tile.v \
	    --sites $(TILE_BUILD)/5_registers/register_sites.tsv \
	    --report $@

$(TILE_BUILD)/6_place/check.rpt: $(TILE_BUILD)/6_place/eq_tile.odb flow/check_floorplan.py FORCE
	@export $(tile_exports); python3 flow/check_floorplan.py \
	    --def $(TILE_BUILD)/6_place/eq_tile.def \
	    --netlist $(TILE_BUILD)/1_synth/eq_tile.v \
	    --sites $(TILE_BUILD)/5_registers/register_sites.tsv \
	    --report $@

# The placed check without the repair allowance passes only if it fails.
tile-check-fault: $(TILE_BUILD)/6_place/eq_tile.odb flow/check_floorplan.py
	@rm -f $(TILE_BUILD)/6_place/check_fault.rpt
	@export $(tile_exports) CHECK_REPAIR_ALLOWANCE=0; python3 flow/check_floorplan.py \
	    --def $(TILE_BUILD)/6_place/eq_tile.def \
	    --netlist $(TILE_BUILD)/1_synth/eq_tile.v \
	    --sites $(TILE_BUILD)/5_registers/register_sites.tsv \
	    --report $(TILE_BUILD)/6_place/check_fault.rpt > /dev/null; \
	grep '^FAIL  utilization' $(TILE_BUILD)/6_place/check_fault.rpt
	@echo "tile-check-fault: the placement check caught the tile without its repair allowance"
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    first = re.search(r'- scan_en \( PIN scan_en \) \( (\S+) A \)', text).group(1); \
	    print(re.sub(r'(- %s )BUF' % re.escape(first), r'\1INV', text, count=1), end='')" \
	    $(TILE_BUILD)/6_place/eq_tile.def > $(TILE_BUILD)/6_place/check_fault_inverted.def
	@! cmp -s $(TILE_BUILD)/6_place/eq_tile.def $(TILE_BUILD)/6_place/check_fault_inverted.def
	@export $(tile_exports); python3 flow/check_floorplan.py \
	    --def $(TILE_BUILD)/6_place/check_fault_inverted.def \
	    --netlist $(TILE_BUILD)/1_synth/eq_tile.v \
	    --sites $(TILE_BUILD)/5_registers/register_sites.tsv \
	    --report $(TILE_BUILD)/6_place/check_fault_inverted.rpt > /dev/null; \
	grep '^FAIL  scan enable' $(TILE_BUILD)/6_place/check_fault_inverted.rpt
	@echo "tile-check-fault: the placement check caught a scan enable buffer turned into an inverter"

# Spare cells against the plan, placed and routed, and once with a spare
# taken out of a cluster, which must fail
tile_spare_check = python3 flow/check_spares.py --def $(1) --lef $(TILE_LEF_FILES) --kinds '$(TILE_SPARE_KINDS)' \
    --tie $(TILE_SPARE_TIE) --tie-count $(TILE_SPARE_TIE_COUNT) --tie-fanout $(TILE_SPARE_TIE_FANOUT) \
    --grid '$(TILE_SPARE_GRID)' --every-square --reach $(TILE_SPARE_REACH) --report $(2)

tile-spares: $(TILE_BUILD)/6_place/eq_tile.odb flow/check_spares.py
	@$(call tile_spare_check,$(TILE_BUILD)/6_place/eq_tile.def,$(TILE_BUILD)/6_place/spares.rpt)

tile-spares-final: $(TILE_BUILD)/final/eq_tile.odb flow/check_spares.py
	@$(call tile_spare_check,$(TILE_BUILD)/final/eq_tile.def,$(TILE_BUILD)/final/spares.rpt)

tile-spares-fault: $(TILE_BUILD)/6_place/eq_tile.odb flow/check_spares.py
	@perl -ne 'if (!$$done && /^\s*- spare_c0_r0_s0_xor2_0 /) { $$done = 1; next } print' \
	    $(TILE_BUILD)/6_place/eq_tile.def > $(TILE_BUILD)/6_place/spares_fault.def
	@if cmp -s $(TILE_BUILD)/6_place/eq_tile.def $(TILE_BUILD)/6_place/spares_fault.def; then \
	    echo "tile-spares-fault: no spare_c0_r0_s0_xor2_0 to take out"; exit 1; fi
	@if $(call tile_spare_check,$(TILE_BUILD)/6_place/spares_fault.def,$(TILE_BUILD)/6_place/spares_fault.rpt) > /dev/null; then \
	    echo "tile-spares-fault: the spare check passed a cluster without its XOR2"; exit 1; fi
	@grep '^FAIL  kinds' $(TILE_BUILD)/6_place/spares_fault.rpt
	@echo "tile-spares-fault: the spare check caught the cluster without its XOR2"

tile-clean:
	rm -rf $(TILE_BUILD)

FORCE:
