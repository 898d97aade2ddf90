# ----------------------------------------------------------------------------
# level_views.tcl: netlist and parasitics of one level's layout
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set database $::env(LEVEL_DATABASE)

# The libraries set the units in which the parasitics are written.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
source $platform/setRC.tcl

# A routed layout is extracted, a placed one estimated from where its cells
# stand. The kit has one set of extraction rules for every corner.
if {[design_is_routed]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(LEVEL_SPEF)
    set wires "extracted from the routed layout"
} else {
    estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
    set wires "estimated from the placement"
}
write_verilog $::env(LEVEL_NETLIST)

set channel [open $::env(LEVEL_NOTE) w]
puts $channel "$wires of $database"
close $channel
