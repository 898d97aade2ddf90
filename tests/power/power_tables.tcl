# ----------------------------------------------------------------------------
# power_tables.tcl: power by instance and register activity
# ----------------------------------------------------------------------------

# The caller has priced the design and sets folder and boundary, the pins
# or ports whose activity is listed besides those of the clocked cells.

# ============================================================================
# Power of every cell
# ============================================================================

set scene [sta::cmd_scene]
set clocked {}
set table [open $folder/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $instance $scene]] \t]
    if {[string match DFF* $cell] || [string match SDF* $cell] || [string match ICG* $cell]} {
        lappend clocked $instance
    }
}
close $table

# ============================================================================
# Activity
# ============================================================================

# Transitions per second and duty, as the power above took them. Cell pins
# are written instance.PIN, as the sign-off command names them.
set channel [open $folder/activity.tsv w]
puts $channel "pin\tper_second\tduty\torigin"
foreach instance $clocked {
    set name [string map {\\ {}} [get_full_name $instance]]
    foreach pin [get_pins -of_objects $instance] {
        set port [get_property $pin lib_pin_name]
        if {$port in {CLK D Q QN GCLK ENA}} {
            puts $channel [join [list $name.$port {*}[get_property $pin activity]] \t]
        }
    }
}
foreach pin $boundary {
    puts $channel [join [list [string map {\\ {}} [get_full_name $pin]] {*}[get_property $pin activity]] \t]
}
close $channel
