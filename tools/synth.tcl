# ----------------------------------------------------------------------------
# synth.tcl: synthesis of a hardened block to the slow corner
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
set out    $::env(SYNTH_DIR)
file mkdir $out

# Libraries
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Register policy
# Registers keep their names and polarity, also where two are equal or one
# is constant, so that sign-off's register check and the equivalence
# checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
if {[info exists ::env(RESET_INPUTS)] && $::env(RESET_INPUTS) ne ""} {
    set_reset_inputs $::env(RESET_INPUTS)
}
read_rtl -top $design {*}$::env(RTL_FILES)
link_design

# Instantiated clock gates stay, also one that is always enabled. Registers
# are passed over, since they have no cell and no cell name yet.
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints
# The SDC sources sign-off's port budget helper, outside its own folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Power, priced by a dump of the ports at work where the level names one.
# The RTL's clock gates are the only ones.
set power {}
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
    read_activity -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
    set_clock_gating -off
    set power [list -power $::env(SYNTH_POWER_WEIGHT)]
}

# Build
synthesize -stages $out/stages -effort $::env(SYNTH_EFFORT) {*}$power
write_netlist $out/$design.v
write_reference -findings $out/reference.findings $out/reference.v

# Reports
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

# Threshold voltage shares
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
set report [open $out/flavors.rpt w]
puts $report [format "%-6s %8s %7s" flavor cells share]
foreach flavor {L R SL} {
    set count [dict get $counts $flavor]
    puts $report [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
