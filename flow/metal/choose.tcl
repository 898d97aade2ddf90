# ----------------------------------------------------------------------------
# choose.tcl: metal-only trial chosen on the routed tile
# ----------------------------------------------------------------------------

# The pair goes into a register's data net, so the tile keeps its function
# and its equivalence with its own synthesized netlist.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/metal/slack.tcl
open_scenes $::env(START_DIR)
read_spef $::env(START_DIR)/$design.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

file delete $stage_dir/trial.txt $stage_dir/choice.rpt

# Thresholds (ps)
set setup_min $::env(TRIAL_SETUP_MIN)
set hold_min  $::env(TRIAL_HOLD_MIN)
set pair_room $::env(TRIAL_PAIR_ROOM)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ============================================================================
# Free inverter pairs
# ============================================================================

# A pair is free while both inputs hang on one tie net of its cluster and
# both outputs are open; the tie net is then the only spare net touched.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+_r\d+_s\d+)_inv_0$} [$inst getName] -> cluster]} {
        continue
    }
    set second [$block findInst ${cluster}_inv_1]
    if {$second eq "NULL"} {
        continue
    }
    set ties {}
    set open 1
    foreach cell [list $inst $second] {
        lappend ties [[$cell findITerm A] getNet]
        if {[[$cell findITerm Y] getNet] ne "NULL"} {
            set open 0
        }
    }
    lassign $ties tie other
    if {!$open || $tie eq "NULL" || $tie ne $other || ![string match ${cluster}_tie_*_net [$tie getName]]} {
        continue
    }
    lassign [centre $inst] x0 y0
    lassign [centre $second] x1 y1
    dict set pairs $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [$tie getName]]
}
if {![dict size $pairs]} {
    error "metal: no free spare inverter pair in the tile"
}

# ============================================================================
# Registers with room
# ============================================================================

# A data register is every edge-triggered register but the spare flops,
# whose D net is driven by a cell inside the tile and touches no port.
set candidates {}
set registers 0
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    set iterm [$inst findITerm D]
    if {[string match spare_* $name] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    incr registers
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]

    # Quick screen on the worst of every scene, then SS setup and FF hold.
    # The other loads of the data net keep their own room at SS. A pin
    # that no path reaches has an infinite slack and is left out.
    set pin [sta::db_to_sta_pin $iterm]
    set driver_pin [sta::db_to_sta_pin $driver]
    set worst [list [get_property $pin slack_max] [get_property $pin slack_min] [get_property $driver_pin slack_max]]
    if {[lsearch -exact -nocase $worst INF] >= 0} {
        continue
    }
    lassign $worst late early driver_late
    if {$late < $setup_min + $pair_room || $early < $hold_min || $driver_late < $setup_min} {
        continue
    }
    set setup [lindex [scene_slacks $pin func_slow] 0]
    set hold  [lindex [scene_slacks $pin func_fast] 1]
    if {$setup < $setup_min + $pair_room || $hold < $hold_min} {
        continue
    }
    lappend candidates [list $name [$net getName] $driver_pin $setup $hold {*}[centre $inst]]
}
if {![llength $candidates]} {
    error "metal: no register of $registers has at least [expr {$setup_min + $pair_room}] ps of setup slack at SS\
        and $hold_min ps of hold slack at FF"
}

# ============================================================================
# Nearest pair
# ============================================================================

# Ties go to the register and cluster that come first by name.
set best {}
foreach candidate [lsort -index 0 $candidates] {
    lassign $candidate name - - - - x y
    foreach cluster [lsort [dict keys $pairs]] {
        lassign [dict get $pairs $cluster] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0] - 1e-6} {
            set best [list $distance $cluster $candidate]
        }
    }
}
lassign $best distance cluster candidate
lassign $candidate register data_net driver_pin setup hold
set driver [get_full_name $driver_pin]
set driver_setup [lindex [scene_slacks $driver_pin func_slow] 0]
set tie [lindex [dict get $pairs $cluster] 2]
set first  ${cluster}_inv_0
set second ${cluster}_inv_1

# ============================================================================
# Change list and report
# ============================================================================

set channel [open $stage_dir/trial.txt w]
puts $channel "# Inverter pair of $cluster into the D net of $register, [format %.1f $distance] um away."
puts $channel "# Setup slack at SS [format %.1f $setup] ps, hold slack at FF [format %.1f $hold] ps before the change."
foreach line [list \
    [list net metal_trial_n1] \
    [list net metal_trial_n2] \
    [list disconnect $register D] \
    [list disconnect $first A] \
    [list connect $first A $data_net] \
    [list disconnect $second A] \
    [list connect $first Y metal_trial_n1] \
    [list connect $second A metal_trial_n1] \
    [list connect $second Y metal_trial_n2] \
    [list connect $register D metal_trial_n2]] {
    puts $channel [format "%-11s%s" [lindex $line 0] [join [lrange $line 1 end] " "]]
}
close $channel

set channel [open $stage_dir/choice.rpt w]
foreach {key value} [list \
    registers      $registers \
    candidates     [llength $candidates] \
    free_pairs     [dict size $pairs] \
    register       $register \
    pin            D \
    data_net       $data_net \
    driver         $driver \
    cluster        $cluster \
    tie_net        $tie \
    distance_um    [format %.2f $distance] \
    setup_min_ps   $setup_min \
    pair_room_ps   $pair_room \
    hold_min_ps    $hold_min \
    setup_ss_ps    [format %.1f $setup] \
    hold_ff_ps     [format %.1f $hold] \
    driver_setup_ss_ps [format %.1f $driver_setup]] {
    puts $channel [format "%-19s %s" $key $value]
}
close $channel
puts "metal: $register and $cluster, [format %.1f $distance] um, of [llength $candidates] registers with room"
