# ----------------------------------------------------------------------------
# stage_depth.tcl: logic depth either side of each register group at SS
# ----------------------------------------------------------------------------
#
# Reads a placed or routed tile from its DEF, times it at the slow corner
# with the func constraints (scan_en held low) and ideal clocks, and writes for each register
# group the worst setup path into its D pins and out of its clock pins:
# slack and the path's delay in ps from the launching clock edge to the
# data pin (clock-to-output included). A group with no timed path on a side
# says so; a group that matches no register stops the run.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(DEPTH_DEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DEPTH_SPEF)] && $::env(DEPTH_SPEF) ne ""} {
    read_spef $::env(DEPTH_SPEF)
} else {
    estimate_parasitics -placement
}
# Ideal clocks, so that depth is the data path's alone
unset_propagated_clock [all_clocks]

proc side {pins} {
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return [list none none none]
    }
    set end [lindex $ends 0]
    set arrival [$end data_arrival_time]
    return [list [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {$arrival * 1e12}]] \
        [get_full_name [$end pin]]]
}

proc side_from {pins} {
    set ends [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return [list none none none]
    }
    set end [lindex $ends 0]
    set arrival [$end data_arrival_time]
    return [list [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {$arrival * 1e12}]] \
        [get_full_name [$end pin]]]
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

set out [open $::env(DEPTH_REPORT) w]
puts $out "Setup at SS, func mode, ideal clocks, from [file tail $::env(DEPTH_DEF)]"
puts $out [format "%-34s %5s  %9s %9s  %9s %9s  %s" group bits in_slack in_delay out_slack out_delay "worst endpoint of the output side"]
foreach group $::env(DEPTH_GROUPS) {
    set cells [get_cells -quiet "${group}*"]
    set flops {}
    foreach cell $cells {
        if {[dict exists $registers [get_full_name $cell]]} {
            lappend flops $cell
        }
    }
    if {[llength $flops] == 0} {
        puts stderr "stage_depth: no register matches $group"
        exit 1
    }
    set d_pins [get_pins -of_objects $flops -filter "direction == input && name =~ D*"]
    set q_pins [get_pins -of_objects $flops -filter "name =~ CLK"]
    lassign [side $d_pins] in_slack in_delay
    lassign [side_from $q_pins] out_slack out_delay out_end
    puts $out [format "%-34s %5d  %9s %9s  %9s %9s  %s" $group [llength $flops] $in_slack $in_delay $out_slack $out_delay $out_end]
}
close $out
