# ----------------------------------------------------------------------------
# place.tcl: placement, scan stitching and repair at the slow corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock gates sit beside the clock pin, ahead of the trees that fan out to
# their registers, so a gate's clock arrives earlier than its registers' by
# the delay of its tree. While the clocks are ideal, the gates' clock pins
# get GATE_ADVANCE of negative latency, so enable paths already lose that
# time, and their outputs are set back to zero, so registers behind a gate
# stay level with the others and with the port budgets. GATE_ADVANCE (100
# ps) is three buffer levels and their wires at the slow corner, the depth
# of the largest gated tree (the S2 gate, some 540 registers).
set gate_clocks {}
set gated_clocks {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_clocks [$inst getName]/CLK
        lappend gated_clocks [$inst getName]/GCLK
    }
}
set_clock_latency -[expr {abs($::env(GATE_ADVANCE))}] [get_pins $gate_clocks]
set_clock_latency 0 [get_pins $gated_clocks]

# ============================================================================
# Global placement
# ============================================================================

global_placement \
    -timing_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# ============================================================================
# Scan chains
# ============================================================================

# Flops are split by height into SCAN_CHAINS bands of equal count; chain i
# takes band i from the bottom, as its scan_in and scan_out pins do. Within
# a band the chain runs in SCAN_LANES horizontal lanes, west to east and
# back, and an odd lane count ends it on the east edge. Every hop inverts,
# since SDFH has only QN.
proc center_y {inst} {
    return [[$inst getBBox] yCenter]
}

proc center_x {inst} {
    return [[$inst getBBox] xCenter]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a net that no longer has a load, with the buffers or tie cells
# that drove only it.
proc remove_dangling {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver $iterm
        }
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
                    return
                }
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [center_y $inst] [center_x $inst] [$inst getName] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set chains $::env(SCAN_CHAINS)
set lanes $::env(SCAN_LANES)
set scan_enable [port_net scan_en]
set chain_table [open $stage_dir/scan_chains.tsv w]
puts $chain_table "chain\tposition\tinstance"
set report [open $stage_dir/scan.rpt w]
puts $report [format "%-6s %6s %10s" chain flops length_um]

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {([llength $flops] * ($chain + 1)) / $chains - $start}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set order {}
    set lane_start 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set lane_size [expr {($size * ($lane + 1)) / $lanes - $lane_start}]
        set cells [lrange $band $lane_start [expr {$lane_start + $lane_size - 1}]]
        incr lane_start $lane_size
        set cells [lsort -integer -index 1 $cells]
        if {$lane % 2} {
            set cells [lreverse $cells]
        }
        lappend order {*}$cells
    }

    set previous [port_net scan_in\[$chain\]]
    set length 0
    set last_x 0
    set last_y [lindex $order 0 0]
    set position 0
    foreach flop $order {
        lassign $flop y x name inst
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [output_net $inst QN]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $chain_table "$chain\t$position\t$name"
        incr position
    }

    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dangling $tied
    $scan_out connect $previous
    puts $report [format "%-6d %6d %10.1f" $chain $size [expr {double($length) / $dbu}]]
}
close $chain_table
close $report
check_constraints

# ============================================================================
# Spare cells
# ============================================================================

source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
report_stage global

# ============================================================================
# Repair
# ============================================================================

# Every switching port gets a buffer of its own. This follows the chains,
# so that the scan outputs get one too, and the neighbouring tile's timing
# then sees one cell at the edge instead of the logic behind it.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
spares_fix

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_placement
check_constraints

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage repaired
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage -file $stage_dir/cells.rpt

# Utilization counts taps, as sign-off does; the cell count and the
# threshold voltage shares leave them out.
set area 0.0
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $stage_dir/placed.rpt w]
puts $summary [format "cells            %8d" $total]
puts $summary [format "cell_area_um2    %8.1f" $area]
puts $summary [format "core_area_um2    %8.1f" $core_area]
puts $summary [format "utilization_pct  %8.2f" [expr {100.0 * $area / $core_area}]]
foreach flavor {L R SL} {
    puts $summary [format "share_%-2s_pct    %8.2f" $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
close $summary

save_stage def verilog

# Congestion estimate from a global route of the placed cells; the routes
# are not kept.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
