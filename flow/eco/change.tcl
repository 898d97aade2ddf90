# ----------------------------------------------------------------------------
# change.tcl: change list with new cells on the routed top
# ----------------------------------------------------------------------------

# Takes the change list of spares.tcl, which may add cells, on the routed
# top. New cells are legalized with every other cell locked, in room made by
# taking out the fillers around them. Only the nets whose pins change are
# routed again, with every other routed net fixed, and the holes are filled.

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(START_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/change_list.tcl
set change_prefix eco

set start      [start_cells $block]
set start_pins [start_pins $block]

# ============================================================================
# Change list
# ============================================================================

# Beside the edits of the metal-only stage, "cell NAME MASTER X Y" adds a
# cell near X Y (um).
set ::added {}
proc add_cell {line} {
    if {[lindex $line 0] ne "cell"} {
        return 0
    }
    lassign $line - name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return 1
}

global_route -start_incremental
set edits [make_change_list $block $::env(CHANGE_LIST) add_cell]
set added $::added

# ============================================================================
# Placement
# ============================================================================

# Fillers within the cell's own width and a micron more on each side, in its
# row and the rows above and below, make room for it. Every other cell is
# locked while the new ones are legalized, so no cell of the release moves.
set window_x 1.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $added {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend windows [list [expr {$x - $width - $window_x * $dbu}] [expr {$y - $row_height}] \
        [expr {$x + 2 * $width + $window_x * $dbu}] [expr {$y + 2 * $row_height}]]
}

set fillers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend fillers $inst
            break
        }
    }
}
foreach inst $fillers {
    odb::dbInst_destroy $inst
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# ============================================================================
# Routing
# ============================================================================

# The router moves sound wires to make way, also under dont_touch, but not
# fixed ones, so every other routed signal net is fixed for the route.
set touched [touched_nets $block $start_pins]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]
        && [$net getWireType] eq "ROUTED"} {
        lappend held $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach net $held {
    $net setWireType FIXED
}

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $top \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1
foreach net $held {
    $net setWireType ROUTED
}

filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement
check_constraints

# No cell of the start may have moved, turned or changed master.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![[$inst getMaster] isFiller]} {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict get $start $name] ne $now} {
            lappend changed "$name [dict get $start $name] -> $now"
        }
    }
}
if {[llength $changed]} {
    error "eco: cells of the start changed: [lrange $changed 0 9]"
}

save_stage def verilog

# ============================================================================
# Reports
# ============================================================================

set report [open $stage_dir/change.rpt w]
puts $report [format "%-16s %6d" edits $edits]
puts $report [format "%-16s %6d" cells_added [llength $added]]
puts $report [format "%-16s %6d" fillers_removed [llength $fillers]]
puts $report [format "%-16s %6d" nets_rerouted [dict size $touched]]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added   %-28s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort [dict keys $touched]] {
    puts $report [format "net     %-40s %s" $name [net_pins [dict get $touched $name]]]
}
close $report

set channel [open $stage_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_scenes eco2

# Paths through the touched nets, latest and earliest
set pins {}
foreach name [dict keys $touched] {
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
