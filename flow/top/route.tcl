# ----------------------------------------------------------------------------
# route.tcl: global route, repair and detailed route of the slice
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/recover_vt.tcl
open_scenes $::env(PREVIOUS_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Global route
# ============================================================================

foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route \
    -congestion_report_file $stage_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_scenes global

# ============================================================================
# Repair on global routes
# ============================================================================

# Slew and load were repaired on the tree. A second repair_design here
# also sharpens every net into or over a tile, which added some
# 5,800 buffers and left the mouths of the channels beyond what detailed
# routing can fill.
# Setup repair takes its whole result back where it costs hold slack, so
# ends that already miss hold on the global routes are padded to 0 first.
# The kit's delay cells pad hold as the tile's do, in place of buffers.
global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0 {*}[hold_repair_options]
set_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}[hold_repair_options]
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes repaired

# ============================================================================
# Threshold voltage recovery
# ============================================================================

# As in the tile, cells whose paths keep the margin return from SLVT to
# LVT. The footprints match, so no route changes.
recover_vt $::env(ROUTE_RECOVER_MARGIN) $::env(ROUTE_HOLD_MARGIN)
report_scenes recovered

# ============================================================================
# Detailed route
# ============================================================================

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $top \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1

global_connect
check_supplies
check_placement
check_constraints

# Extraction drops the router's patches, so the database is written first.
save_stage def

# ============================================================================
# Reports
# ============================================================================

# M7 over a tile carries top nets north and south only. Every horizontal
# M7 segment that lies over a tile is listed, from the routed DEF.
set tiles [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set channel [open $stage_dir/$design.def]
set text [read $channel]
close $channel
set crossings [open $stage_dir/m7_over_tiles.rpt w]
set count 0
foreach {- x0 y x1} [regexp -all -inline {M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)} $text] {
    foreach tile $tiles {
        if {min($x0, $x1) < [$tile xMax] && max($x0, $x1) > [$tile xMin] && $y > [$tile yMin] && $y < [$tile yMax]} {
            puts $crossings [format "%10.3f %10.3f %10.3f" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y) / $dbu}]]
            incr count
            break
        }
    }
}
puts $crossings "horizontal M7 segments over tiles: $count"
close $crossings

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_scenes routed
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
