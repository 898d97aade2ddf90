# ----------------------------------------------------------------------------
# place.tcl: placement and repair of the top's own cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Slow corner, the tiles by their views
open_stage $::env(PREVIOUS_DIR)

# The first timing prints the views' notes on tied tile inputs (column 0's
# gradient sum and result bus, the position inputs), which would otherwise
# land in the report of check_constraints.
report_worst_slack -max
check_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, so buffer_ports passes it
# over and only repair_design -case_ports gives it a tree.
buffer_ports
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ============================================================================
# Supplies
# ============================================================================

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

save_stage def

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set tiles [get_cells u_tile_r*_c*]
set own [lmap cell [all_registers] {
    if {[string match u_tile_r*_c* [get_full_name $cell]]} continue
    set cell
}]

# Worst slack, total negative slack and endpoint count of a set of setup
# paths, one for each endpoint.
proc summary {paths} {
    set worst ""
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        return [list - - 0]
    }
    return [list [format %.1f $worst] [format %.1f $total] [llength $paths]]
}

proc setup_paths {args} {
    find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args
}

set groups [dict create \
    "top own"      [setup_paths -from [concat [all_inputs] $own] -to [concat [all_outputs] $own]] \
    "into tiles"   [setup_paths -to [get_pins -of_objects $tiles -filter "direction == input"]] \
    "out of tiles" [setup_paths -from $tiles]]

set report [open $stage_dir/timing.rpt w]
puts $report [format "%-14s %10s %12s %10s" paths "WNS ps" "TNS ps" endpoints]
dict for {name paths} $groups {
    puts $report [format "%-14s %10s %12s %10s" $name {*}[summary $paths]]
}
puts $report [format "%-14s %10.1f %12.1f" all [worst_slack -max] [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 > $stage_dir/paths.rpt

# Utilization of each region: cell area over free row area, taps aside.
set die [$block getDieArea]
set first [[$block findInst u_tile_r0_c0] getBBox]
set last  [[$block findInst u_tile_r3_c3] getBBox]
set regions [dict create \
    "west column" [list [$die xMin] [$die yMin] [$first xMin] [$die yMax]] \
    "east column" [list [$last xMax] [$die yMin] [$die xMax] [$die yMax]] \
    "channels"    [list [$first xMin] [$die yMin] [$last xMax] [$die yMax]]]

proc overlap {box region} {
    lassign $box x0 y0 x1 y1
    lassign $region u0 v0 u1 v1
    set width  [expr {min($x1, $u1) - max($x0, $u0)}]
    set height [expr {min($y1, $v1) - max($y0, $v0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set cells 0
set area [dict create]
set rows [dict create]
foreach name [dict keys $regions] {
    dict set area $name 0.0
    dict set rows $name 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {name region} $regions {
        dict set rows $name [expr {[dict get $rows $name] + [overlap $rect $region]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict for {name region} $regions {
        dict set area $name [expr {[dict get $area $name] + [overlap $rect $region]}]
    }
}

set report [open $stage_dir/utilization.rpt w]
puts $report [format "%-12s %12s %12s %8s" region "cells um2" "rows um2" "use %"]
dict for {name region} $regions {
    set used [expr {[dict get $area $name] / $dbu / $dbu}]
    set free [expr {[dict get $rows $name] / $dbu / $dbu}]
    puts $report [format "%-12s %12.1f %12.1f %8.1f" $name $used $free [expr {100.0 * $used / max($free, 1e-9)}]]
}
puts $report ""
puts $report [format "%-12s %12d" "own cells" $cells]
close $report
