# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, DEF and netlist of the slice
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(PREVIOUS_DIR)

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Every free site of the rows gets a filler, so that wells and rails run
# unbroken from tap to tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

save_stage def verilog

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef

# Timed straight after extraction, this session read hold 45 ps short of
# the written parasitics at every scene, so the report reads them back.
read_spef $stage_dir/$design.spef
report_scenes final

set report [open $stage_dir/final.rpt w]
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[$master isFiller]} {
        incr fillers
    } else {
        incr cells
    }
}
puts $report [format "%-16s %8d" cells $cells]
puts $report [format "%-16s %8d" fillers $fillers]
close $report
