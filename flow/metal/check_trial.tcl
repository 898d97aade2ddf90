# ----------------------------------------------------------------------------
# check_trial.tcl: the trial's register timed on the changed tile
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/metal/slack.tcl
open_scenes $::env(FINAL_DIR)
read_spef $::env(FINAL_DIR)/$design.spef

set block [ord::get_db_block]

set choice [dict create]
set channel [open $::env(CHOICE_REPORT)]
foreach line [split [string trim [read $channel]] "\n"] {
    regexp {^(\S+)\s+(.*)$} $line -> key value
    dict set choice $key $value
}
close $channel
set register [dict get $choice register]
set cluster  [dict get $choice cluster]

# ============================================================================
# Pair in place
# ============================================================================

# The register's D pin hangs on the pair's second output, and the pair's
# first input on the net that fed the register.
proc pin_net {inst pin} {
    set cell [$::block findInst $inst]
    if {$cell eq "NULL"} {
        error "metal: no instance $inst in the changed tile"
    }
    set net [[$cell findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
foreach {inst pin net} [list \
    $register D metal_trial_n2 \
    ${cluster}_inv_1 Y metal_trial_n2 \
    ${cluster}_inv_1 A metal_trial_n1 \
    ${cluster}_inv_0 Y metal_trial_n1 \
    ${cluster}_inv_0 A [dict get $choice data_net]] {
    if {[pin_net $inst $pin] ne $net} {
        error "metal: $inst/$pin is on \"[pin_net $inst $pin]\", not on $net"
    }
}

# ============================================================================
# Slack after the change
# ============================================================================

set pin [sta::db_to_sta_pin [[$block findInst $register] findITerm D]]
set driver [sta::find_pin [dict get $choice driver]]
set setup [lindex [scene_slacks $pin func_slow] 0]
set hold  [lindex [scene_slacks $pin func_fast] 1]
set driver_setup [lindex [scene_slacks $driver func_slow] 0]

set setup_min $::env(TRIAL_SETUP_MIN)
set hold_min  $::env(TRIAL_HOLD_MIN)
set failed {}
if {$setup < $setup_min} {
    lappend failed "setup slack at SS [format %.1f $setup] ps"
}
if {$hold < $hold_min} {
    lappend failed "hold slack at FF [format %.1f $hold] ps"
}
if {$driver_setup < $setup_min} {
    lappend failed "setup slack at SS of the data net's driver [format %.1f $driver_setup] ps"
}

set channel [open $stage_dir/trial.rpt w]
puts $channel [format "%-16s %s" register $register]
puts $channel [format "%-16s %s" cluster $cluster]
puts $channel [format "%-16s %s um" distance [dict get $choice distance_um]]
puts $channel [format "%-16s %9s %9s %9s" slack_ps before after least]
puts $channel [format "%-16s %9.1f %9.1f %9.1f" setup_ss [dict get $choice setup_ss_ps] $setup $setup_min]
puts $channel [format "%-16s %9.1f %9.1f %9.1f" hold_ff [dict get $choice hold_ff_ps] $hold $hold_min]
puts $channel [format "%-16s %9.1f %9.1f %9.1f" driver_setup_ss [dict get $choice driver_setup_ss_ps] $driver_setup $setup_min]
puts $channel [format "%-16s %s" result [expr {[llength $failed] ? "FAIL" : "PASS"}]]
close $channel

if {[llength $failed]} {
    error "metal: the trial's register lacks room after the change: [join $failed {, }]"
}
puts "metal: $register after the change, setup [format %.1f $setup] ps at SS, hold [format %.1f $hold] ps at FF"
