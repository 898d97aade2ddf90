# ----------------------------------------------------------------------------
# load.tcl: metal-only change, the spliced layout into a database
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTE_DIR)/spliced.def
write_db $stage_dir/$design.odb
