# ----------------------------------------------------------------------------
# slice_power.tcl: standard-cell power of the flat slice from a dump
# ----------------------------------------------------------------------------

set_thread_count $::env(POWER_THREADS)
set folder $::env(POWER_FOLDER)

source $::env(POWER_DESIGN_SCRIPT)

# Clock slews follow the trees once both levels have one.
set ::clock_tree_built $propagated
set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)

# ============================================================================
# Activity
# ============================================================================

# The window opens at the dump's first time step, in ps, and spans whole
# core cycles.
set vcd   $::env(POWER_VCD)
set begin [string range [exec grep -m1 -a {^#[0-9]} $vcd] 1 end]
set end   [expr {$begin + $::env(POWER_CYCLES) * $::env(POWER_PERIOD_PS)}]

# The dump holds the nets of every level, so each net's signal is given to
# all pins on it.
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $vcd
report_activity_annotation > $folder/annotation.rpt

set channel [open $folder/window.txt w]
puts $channel [format "%d core cycles from %.3f us" $::env(POWER_CYCLES) [expr {$begin * 1e-6}]]
close $channel

# ============================================================================
# Power
# ============================================================================

report_power > $folder/power.rpt
report_power -digits 6 -format json > $folder/power.json

# Without a tree the clock port drives the registers and gates directly,
# and the power of that net is charged to the driver outside.
set channel [open $folder/clocks.txt w]
if {$propagated} {
    puts $channel "propagated through the trees of both levels"
} else {
    set verb [expr {[llength $missing] > 1 ? {have} : {has}}]
    puts $channel "ideal, since [join $missing { and }] $verb no clock tree yet, so no tree power is counted there"
}
close $channel
