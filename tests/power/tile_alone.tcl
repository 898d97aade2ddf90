# ----------------------------------------------------------------------------
# tile_alone.tcl: one tile priced alone, on bench or slice activity
# ----------------------------------------------------------------------------

set_thread_count $::env(POWER_THREADS)
set folder $::env(POWER_FOLDER)

foreach lib $::env(SLICE_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design eq_tile
read_spef $::env(TILE_SPEF)

# The ports are driven and loaded as in the tile's sign-off power run.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(TILE_PORTS_SDC)

# ============================================================================
# Activity
# ============================================================================

# Either the rates that the tile's sign-off run counted on its bench, given
# per second to pins named instance.PIN, or one tile's scope of the slice's
# dump over the same window as the slice's power.
if {[info exists ::env(TILE_BENCH_ACTIVITY)]} {
    namespace eval ::so {}
    set channel [open $::env(TILE_BENCH_ACTIVITY)]
    while {[gets $channel line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
        }
    }
    close $channel

    set given 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) rate duty
            set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
            incr given
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) rate duty
            set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
            incr given
        }
    }
    set source "bench rates of $::env(TILE_BENCH_ACTIVITY), $given pins and ports"
} else {
    set vcd   $::env(POWER_VCD)
    set begin [string range [exec grep -m1 -a {^#[0-9]} $vcd] 1 end]
    set end   [expr {$begin + $::env(POWER_CYCLES) * $::env(POWER_PERIOD_PS)}]
    read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $begin -end_time $end $vcd
    report_activity_annotation > $folder/annotation.rpt
    set source [format "%s of %s, %d core cycles from %.3f us" $::env(POWER_SCOPE) $vcd \
        $::env(POWER_CYCLES) [expr {$begin * 1e-6}]]
}

set channel [open $folder/window.txt w]
puts $channel $source
close $channel

# ============================================================================
# Power
# ============================================================================

report_power -digits 6 -format json > $folder/power.json

set boundary [get_ports *]
source tests/power/power_tables.tcl
