# ----------------------------------------------------------------------------
# change.tcl: metal-only change on a routed level, first session
# ----------------------------------------------------------------------------

# Makes the change list's edits on the routed database and takes the wires
# off every net whose pins changed. It writes the changed layout as DEF
# (patched.def), the touched nets (touched.txt) and every cell with its
# master, place and orientation (cells.tsv), against which the last session
# holds the result. route.tcl then lays the touched nets with all others
# held, and finish.tcl writes the level's files.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(START_DIR)/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/change_list.tcl
set change_prefix metal

set start      [start_cells $block]
set start_pins [start_pins $block]

# ============================================================================
# Change list
# ============================================================================

set edits [make_change_list $block $::env(CHANGE_LIST)]

# Every net whose pins changed loses its wires and is laid again by the
# route session (route.tcl), where every other net is held.
set touched [touched_nets $block $start_pins]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {![dict size $touched]} {
    error "metal: the change list changes no net"
}

# ============================================================================
# Hand-over to the route session
# ============================================================================

set channel [open $stage_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

set channel [open $stage_dir/cells.tsv w]
foreach name [lsort [dict keys $start]] {
    lassign [dict get $start $name] master location orient
    puts $channel [join [list $name $master {*}$location $orient] "\t"]
}
close $channel

set channel [open $stage_dir/change.rpt w]
puts $channel [format "%-16s %6d" edits $edits]
puts $channel [format "%-16s %6d" nets_rerouted [dict size $touched]]
foreach name [lsort [dict keys $touched]] {
    puts $channel [format "net %-40s %s" $name [net_pins [dict get $touched $name]]]
}
close $channel

write_def $stage_dir/patched.def
puts "metal: $edits edits, [dict size $touched] nets to route again"
