# ----------------------------------------------------------------------------
# eco.tcl: hold repair of the routed slice on extracted parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Hold repair here also keeps the margin that flat timing asks of the
# inputs at the top's own registers (constraints/shamal_eq.sdc).
set ::port_hold_margin $::env(ECO_PORT_HOLD_MARGIN)
open_scenes $::env(PREVIOUS_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics
# ============================================================================

# Repair on global routes leaves paths that miss hold by a few ps once the
# wires are extracted. The parasitics are written and read back, since the
# session does not time its own extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
report_scenes extracted

# ============================================================================
# Hold repair
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
# The kit's delay cells pad hold as the tile's do, in place of buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]
set_dont_use $::env(HOLD_CELLS)
detailed_placement

# The constraints as specified again, for the reports
set ::port_hold_margin 0
read_modes

# Every net on a new or moved cell loses its wires, so that the router
# lays it again to the pins as they now stand.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental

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
save_stage def

# ============================================================================
# Reports
# ============================================================================

file delete $stage_dir/routed.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_scenes eco
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
