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
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Setup on the extracted wires, where repair on global routes fell short
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# The kit's delay cells pad hold as the tile's do, in place of buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_options]

# ============================================================================
# Hold padding on setup paths
# ============================================================================

# A delay cell costs about twice its fast-corner delay at SS. Where an end
# misses the setup margin, each delay cell on its path steps down to a
# smaller one as long as the path keeps the trim's hold margin at every
# fast scene. The broadcast inputs need this at 1.2 GHz: their clock
# branch runs long wires, so it comes late at FF and early at SS against
# the mean arrival.
set delay_cells [lsort -decreasing $::env(HOLD_CELLS)]
set trim_setup $::env(ECO_TRIM_SETUP_MARGIN)
set trim_hold  $::env(ECO_TRIM_HOLD_MARGIN)
set padded [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $trim_setup -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] getName] in $delay_cells} {
            dict set padded [$inst getName] 1
        }
    }
}
set stepped 0
foreach name [dict keys $padded] {
    set inst [$block findInst $name]
    while {1} {
        set master [[$inst getMaster] getName]
        set smaller [lindex $delay_cells [expr {[lsearch -exact $delay_cells $master] + 1}]]
        if {$smaller eq ""} {
            break
        }
        replace_cell $inst $smaller
        if {[get_property [get_pins $name/Y] slack_min] < $trim_hold} {
            replace_cell $inst $master
            break
        }
        incr stepped
    }
}
puts "eco: [dict size $padded] delay cells on paths below the setup margin, $stepped steps down"
set_dont_use $::env(HOLD_CELLS)
detailed_placement

# The constraints as specified again, for the reports
set ::port_hold_margin 0
read_modes

# Every net on a new, moved or resized cell loses its wires, so that the
# router lays it again to the pins as they now stand.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
