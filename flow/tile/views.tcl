# ----------------------------------------------------------------------------
# views.tcl: tile timing view at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set final  $::env(FINAL_DIR)

# One corner alone in the session: with several loaded, every view gets the
# slow corner's clock-to-output.
read_db $final/$design.odb
read_libraries
source $platform/setRC.tcl

# The driving cell would count into every arc of the view, about 25 ps that
# the top's own drivers then add again. Case analysis on scan_en would drop
# either the scan or the functional arcs, and the top needs both, one in
# each of its modes.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set plain [open $stage_dir/${design}_views.sdc w]
foreach line $lines {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
        puts $plain $line
    }
}
close $plain

set ::clock_tree_built 1
read_sdc $stage_dir/${design}_views.sdc
read_spef $final/$design.spef

write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib

# Slacks of the view's own constraints, with scan_en free and the port
# budgets of func, so the scan enable's paths show here at the func period.
set report [open $stage_dir/view.rpt w]
puts $report [format "%-14s %s" corner $corner]
puts $report [format "%-14s %s" view $final/${design}_$corner.lib]
puts $report [format "%-14s %.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-14s %.1f" hold_wns_ps [worst_slack -min]]
close $report
