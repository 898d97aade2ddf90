# ----------------------------------------------------------------------------
# change.tcl: patched netlist made in the routed release
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(START_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set block [ord::get_db_block]

# ============================================================================
# Start
# ============================================================================

# Parasitics of the release, written and read back, for the timing before
# the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/start.spef
read_spef $stage_dir/start.spef
report_scenes release

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# ============================================================================
# Netlist
# ============================================================================

# The routed release takes on the patched netlist with its scan chains.
# Cells that still serve stay as they are, new ones stand near their pins,
# and the nets whose pins change lose their wires.
global_route -start_incremental
set changed [{*}$::env(TAKE_NETLIST) $::env(ECO_NETLIST)]

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
    }
}
set removed [expr {[dict size $start] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: $changed nets change pins, [llength $added] cells added, $removed removed"

# ============================================================================
# Placement
# ============================================================================

# Fillers within a window around each new cell make room for it: the
# cell's own width and a micron more on each side, in its row and the rows
# above and below. Every other cell is locked while the new ones are
# legalized, so no cell of the release moves.
set window_x 1.0
set dbu [$block getDbUnitsPerMicron]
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
set fillers_removed {}
foreach inst $fillers {
    lappend fillers_removed [$inst getName]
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

# Every net whose pins changed is laid again to the pins as they now stand.
# The router moves sound wires to make way, also under dont_touch, but not
# fixed ones, so every other routed signal net is fixed for the route.
set touched [dict create]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    } elseif {[$net getWireType] eq "ROUTED"} {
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

# ============================================================================
# Routing
# ============================================================================

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer $top \
    -output_drc $stage_dir/drc.rpt \
    -verbose 1
foreach net $held {
    $net setWireType ROUTED
}

# The holes left by the fillers are filled again.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement
check_constraints
save_stage def verilog

# ============================================================================
# Reports
# ============================================================================

set report [open $stage_dir/change.rpt w]
puts $report [format "%-22s %6d" nets_with_other_pins $changed]
puts $report [format "%-22s %6d" cells_added [llength $added]]
puts $report [format "%-22s %6d" cells_removed $removed]
puts $report [format "%-22s %6d" fillers_removed [llength $fillers_removed]]
puts $report [format "%-22s %6d" nets_rerouted [dict size $touched]]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "added   %-36s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $fillers_removed {
    puts $report "filler  $name"
}
close $report

file delete $stage_dir/start.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_scenes eco1

# Paths through the new cells, latest and earliest at each corner
set pins {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -scenes func_slow -through $pins -group_path_count 8 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/touched_setup.rpt
report_checks -path_delay min -scenes func_fast -through $pins -group_path_count 8 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/touched_hold.rpt
