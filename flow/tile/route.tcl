# ----------------------------------------------------------------------------
# route.tcl: global route, repair and detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/recover_vt.tcl
open_scenes $::env(PREVIOUS_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_report_file $stage_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_scenes global

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

# Delay cells for hold, as after the tree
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

# Setup repair after the tree and here swaps cells to SLVT and never back.
# Those whose paths keep the margin return to LVT, and then to RVT,
# registers included. The footprints match, so no route changes.
recover_vt $::env(ROUTE_RECOVER_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_RECOVER_PASSES) 256 \
    $::env(ROUTE_RECOVER_REGISTERS)
report_scenes recovered

# ============================================================================
# Detailed route
# ============================================================================

# The technology LEF sets no antenna rules, so no diodes are needed.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_scenes routed
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
