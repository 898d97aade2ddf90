# ----------------------------------------------------------------------------
# power.tcl: tile power at one corner from the port dump
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(POWER_DIR)/$::env(DESIGN).odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_DIR)/$::env(DESIGN).spef

# The dump holds the ports alone; activity inside is propagated from them.
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_power -digits 4 > $::env(POWER_DIR)/power_$::env(POWER_CORNER).rpt
report_power -digits 6 -format json > $::env(POWER_DIR)/power_$::env(POWER_CORNER).json
