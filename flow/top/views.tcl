# ----------------------------------------------------------------------------
# views.tcl: slice timing view at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set mode   $::env(SIGNOFF_MODE)
set final  $::env(FINAL_DIR)
set view   $stage_dir/${design}_$corner.lib

# One corner alone in the session, the tiles timed through their own view
# of it: with several loaded, every view gets the slow corner's
# clock-to-output.
read_db $final/$design.odb
read_libraries
source $platform/setRC.tcl

# The driving cell would count into every arc of the view, about 25 ps that
# the chip's own drivers then add again. Case analysis on scan_en would drop
# either the scan or the functional arcs, and the chip needs both.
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
set ::SIGNOFF_MODE $mode
read_sdc $stage_dir/${design}_views.sdc
read_spef $final/$design.spef

write_timing_model -library_name ${design}_$corner $view

# Slacks of the view's own constraints
set report [open $stage_dir/view.rpt w]
puts $report [format "%-14s %s" corner $corner]
puts $report [format "%-14s %s" mode $mode]
puts $report [format "%-14s %s" view $view]
puts $report [format "%-14s %.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-14s %.1f" hold_wns_ps [worst_slack -min]]
close $report
