# ----------------------------------------------------------------------------
# flat_timing.tcl: flat slice timing and clock skew across levels
# ----------------------------------------------------------------------------

set corner     $::env(FLAT_CORNER)
set mode       $::env(SIGNOFF_MODE)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set_thread_count $::env(FLAT_THREADS)

source [file join [file dirname [info script]] slice_design.tcl]

set ::clock_tree_built $propagated
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)

# The top's constraints cut the tiles' scan inputs in func mode at the
# tile's pins, which are module pins in the flat netlist, so no path ends
# there. The same paths are cut through them. The timer keeps the scan
# flops' SI arcs with scan_en at 0; the proof that these paths are false
# is the equivalence of the tile's netlist with its RTL, with scan_en held
# at 0 and scan_in free (check-equiv).
if {$mode eq "func"} {
    set_false_path -through [get_pins u_tile_r*_c*/scan_in*]
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# Every path is judged, ports included, and the paths between registers
# are judged apart as well. Port delays count from the mean clock arrival
# over every register of the flat slice, not over the top's own registers
# as in the top's sign-off, so a port path can read differently here.
proc internal_slack {delay} {
    set paths [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no path between registers for $delay"
    }
    return [get_property [lindex $paths 0] slack]
}
set internal_setup [internal_slack max]
set internal_hold  [internal_slack min]

# Worst path of all, with its two ends
proc worst_path {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no timed path for $delay"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set setup_path [worst_path max]
set hold_path  [worst_path min]

# Reference pin of a clock's port delays, as the constraints set it
proc budget_origin {options} {
    if {[dict exists $options -reference_pin]} {
        return "[dict get $options -clock] at [get_full_name [dict get $options -reference_pin]]"
    }
    return "[dict get $options -clock] at its port"
}
set budgets "from the mean clock arrival over all registers of the flat slice\
    ([budget_origin $::core], [budget_origin $::ring])"

# ============================================================================
# Clock arrival
# ============================================================================

# Late and early arrival of the rising edge at every register's clock pin.
# Clock gates are latches and are left out.
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Registers that capture from an input port or launch to an output port.
# scan_en reaches every flop and is held by case analysis, so it is left out.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
set at_ports {}
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
                    [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set at_ports $name [dict get $registers $name]
    }
}

# Spread of the late and of the early arrivals, whichever is larger, with
# the registers at its two ends and their arrivals.
proc spread {found} {
    set widest {0.0 {} {}}
    foreach side {0 1} {
        set low {}
        set high {}
        dict for {name times} $found {
            set time [lindex $times $side]
            if {$low eq {} || $time < [lindex $low 0]} {
                set low [list $time $name]
            }
            if {$high eq {} || $time > [lindex $high 0]} {
                set high [list $time $name]
            }
        }
        if {$low ne {} && [lindex $high 0] - [lindex $low 0] >= [lindex $widest 0]} {
            set widest [list [expr {[lindex $high 0] - [lindex $low 0]}] $low $high]
        }
    }
    return $widest
}

# ============================================================================
# Report
# ============================================================================

set failed 0
proc verdict {ok} {
    if {!$ok} {
        incr ::failed
        return FAIL
    }
    return PASS
}

set lines {}
lappend lines "Flat timing of shamal_eq with [llength $tiles] copies of eq_tile, corner $corner, mode $mode"
lappend lines ""
lappend lines [format "%-10s %s" top      $::env(FLAT_TOP_FROM)]
lappend lines [format "%-10s %s" tile     $::env(FLAT_TILE_FROM)]
lappend lines [format "%-10s %s" wires    $::env(FLAT_WIRES)]
lappend lines [format "%-10s %s" sdc      $::env(FLAT_SDC)]
if {$propagated} {
    lappend lines [format "%-10s %s" clocks "propagated through the trees of both levels"]
} else {
    lappend lines [format "%-10s %s" clocks "ideal, since [join $missing { and }] [expr {[llength $missing] > 1 ? {have} : {has}}] no clock tree yet"]
}
lappend lines [format "%-10s %s" budgets  $budgets]
lappend lines ""

# A single token in the total column of the register rows keeps the fault
# targets' patterns to those rows.
set row "%-10s %10.1f %12s %10s   %-7s  %s"
lappend lines [format "%-10s %10s %12s %10s   %-7s  %s" check "worst ps" "total ps" registers verdict paths]
lappend lines [format $row setup $internal_setup - - [verdict [expr {$internal_setup >= 0}]] "reg to reg"]
lappend lines [format $row hold $internal_hold - - [verdict [expr {$internal_hold >= 0}]] "reg to reg"]
lappend lines [format $row "setup all" $setup_wns [format %.1f $setup_tns] - \
    [verdict [expr {$setup_wns >= 0}]] "all, ports included"]
lappend lines [format $row "hold all" $hold_wns [format %.1f $hold_tns] - \
    [verdict [expr {$hold_wns >= 0}]] "all, ports included"]

# The skew is judged on one arrival for each register, late or early. The
# spread from the earliest early to the latest late arrival, which holds the
# derates too, and the port registers' spread are shown beside it.
lassign [spread $registers] skew earliest latest
lassign [spread $at_ports] port_skew port_earliest port_latest
set late  [lmap times [dict values $registers] {lindex $times 0}]
set early [lmap times [dict values $registers] {lindex $times 1}]
set derated [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
if {$propagated} {
    lappend lines [format "%-10s %10.1f %12s %10d   %s" skew $skew "limit $skew_limit" [dict size $registers] \
        [verdict [expr {$skew <= $skew_limit}]]]
    lappend lines [format "%-10s %10.1f %12s %10d   %s" derated $derated - [dict size $registers] shown]
    lappend lines [format "%-10s %10.1f %12s %10d   %s" ports $port_skew - [dict size $at_ports] shown]
    lappend lines ""
    lappend lines [format "%-10s %8.1f ps  %s" earliest {*}$earliest]
    lappend lines [format "%-10s %8.1f ps  %s" latest {*}$latest]
    if {[dict size $at_ports]} {
        lappend lines [format "%-10s %8.1f ps  %s" "port first" {*}$port_earliest]
        lappend lines [format "%-10s %8.1f ps  %s" "port last" {*}$port_latest]
    }
} else {
    lappend lines [format "%-10s %10s %12s %10d   %s" skew - "limit $skew_limit" [dict size $registers] \
        "[verdict 0], not measured"]
    lappend lines [format "%-10s %10s %12s %10d   %s" ports - - [dict size $at_ports] "not measured"]
}

# Ends of the worst path, where it is not between registers
set ends {}
foreach {label internal path} [list "setup path" $internal_setup $setup_path "hold path" $internal_hold $hold_path] {
    if {[lindex $path 0] < $internal} {
        lappend ends [format "%-10s %8.1f ps  %s to %s" $label {*}$path]
    }
}
if {[llength $ends]} {
    lappend lines "" {*}$ends
}

lappend lines ""
lappend lines "FLAT [expr {$failed ? {FAIL} : {PASS}}] $corner $mode"

set report $::env(FLAT_REPORT)
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
report_checks -path_delay max -group_path_count 10 -sort_by_slack > [file rootname $report].setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > [file rootname $report].hold.rpt
report_parasitic_annotation -report_unannotated > [file rootname $report].annotation.rpt
