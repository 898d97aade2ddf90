# ----------------------------------------------------------------------------
# finish.tcl: metal-only change, checks and the level's files
# ----------------------------------------------------------------------------

# The spliced layout (load.tcl) against the start: no cell added, removed,
# moved, turned or given another master. Then the level's database, DEF,
# netlist, abstract and parasitics, and timing through the touched nets.

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(LOAD_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]

# ============================================================================
# Cells against the start
# ============================================================================

set start [dict create]
set channel [open $::env(CHANGE_DIR)/cells.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
    set fields [split $line "\t"]
    dict set start [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

set changed {}
set names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start $name] ne $now} {
        lappend changed "$name [dict get $start $name] -> $now"
    }
}
foreach name [dict keys $start] {
    if {![dict exists $names $name]} {
        lappend changed "$name removed"
    }
}
if {[llength $changed]} {
    error "metal: cells changed: [lrange $changed 0 9]"
}

check_supplies
check_placement
check_constraints
save_stage def verilog
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_scenes metal

# Paths through the touched nets, latest and earliest
set channel [open $::env(CHANGE_DIR)/touched.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel
set pins {}
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -scenes func_slow -through $pins -group_path_count 8 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/touched_setup.rpt
report_checks -path_delay min -scenes func_fast -through $pins -group_path_count 8 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/touched_hold.rpt
