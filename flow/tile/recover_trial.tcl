# ----------------------------------------------------------------------------
# recover_trial.tcl: threshold voltage recovery on a routed tile
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/recover_vt.tcl
open_scenes $::env(PREVIOUS_DIR)

# Extracted parasitics of the routed tile; the swaps keep every footprint,
# so the wires stay as they are.
read_spef $::env(PREVIOUS_DIR)/$design.spef
report_scenes routed

recover_vt $::env(RECOVER_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(RECOVER_PASSES)
report_scenes recovered

report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
file copy -force $::env(PREVIOUS_DIR)/$design.spef $stage_dir/$design.spef
save_stage
