# ----------------------------------------------------------------------------
# mode_sdc.tcl: constraints of one mode as read on a routed level
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set mode  $::env(SIGNOFF_MODE)
set final $::env(FINAL_DIR)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find on the extracted layout, so the parasitics are
# read before them.
read_db $final/$design.odb
read_libraries
source $platform/setRC.tcl
read_spef $final/$design.spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)

write_sdc $stage_dir/${design}_$mode.sdc
