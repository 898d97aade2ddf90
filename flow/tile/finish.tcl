# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist, abstract and parasitics
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(PREVIOUS_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them.
filler_placement $::env(FILL_CELLS)
global_connect

check_supplies
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ============================================================================
# Final views
# ============================================================================

# Extraction drops the router's patches, so the database is written first.
save_stage def verilog
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# ============================================================================
# Reports
# ============================================================================

report_scenes final
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_cell_usage -file $stage_dir/cells.rpt

# Utilization counts taps and leaves fill out; the cell count and the
# threshold voltage shares leave both out.
set area 0.0
set fill 0
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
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
set die [$block getDieArea]
set summary [open $stage_dir/final.rpt w]
puts $summary [format "die_um           %8.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "cells            %8d" $total]
puts $summary [format "fill_cells       %8d" $fill]
puts $summary [format "cell_area_um2    %8.1f" $area]
puts $summary [format "core_area_um2    %8.1f" $core_area]
puts $summary [format "utilization_pct  %8.2f" [expr {100.0 * $area / $core_area}]]
foreach flavor {L R SL} {
    puts $summary [format "share_%-2s_pct    %8.2f" $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
close $summary
