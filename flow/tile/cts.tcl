# ----------------------------------------------------------------------------
# cts.tcl: clock tree, then repair at both corners
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(PREVIOUS_DIR)

# ============================================================================
# Clock tree
# ============================================================================

# The platform prices every clock wire at 51 ohm/um, where M5 and M6 have
# 19 and 12. The tree is routed on those layers, so it is estimated with
# their own values.
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

estimate_parasitics -placement
report_scenes placed

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
report_scenes tree
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt

# ============================================================================
# Repair
# ============================================================================

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

# The kit's delay cells fall under the bar on the smallest drive strengths,
# but they pad hold in about half the area of buffers, so hold repair alone
# may use them.
unset_dont_use $::env(HOLD_CELLS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
set_dont_use $::env(HOLD_CELLS)

estimate_parasitics -placement
report_scenes repaired

global_connect
check_supplies
check_placement
check_constraints

# ============================================================================
# Reports
# ============================================================================

report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage -file $stage_dir/cells.rpt

save_stage def
