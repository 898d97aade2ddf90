# ----------------------------------------------------------------------------
# endpoint_classes.tcl: setup slack by endpoint class
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(CLASS_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLASS_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A class is a register group (the instance name without its bit index and
# cell suffix) or a port bus. Each endpoint below the threshold counts.
proc class_of {pin} {
    set name [get_full_name $pin]
    regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name {} name
    regsub {/[A-Z]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

set threshold [expr {$::env(CLASS_THRESHOLD_PS) * 1e-12}]
set paths [find_timing_paths -path_delay max -group_path_count $::env(CLASS_PATHS) \
    -endpoint_path_count 1 -slack_max $threshold]
set classes [dict create]
foreach path $paths {
    set class [class_of [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [lindex [[$path path] pins] end]]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $start [expr {[$path data_arrival_time] * 1e12}]]
    }
    lassign [dict get $classes $class] count worst worst_start arrival
    dict set classes $class [list [incr count] $worst $worst_start $arrival]
}

set out [open $::env(CLASS_REPORT) w]
puts $out "Setup at [file tail [lindex $::env(LIB_FILES) 0]], endpoints with slack below $::env(CLASS_THRESHOLD_PS) ps: [llength $paths]"
puts $out [format "%-44s %6s %9s %10s  %s" class ends worst_ps arrival_ps "worst start"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst start arrival
    puts $out [format "%-44s %6d %9.1f %10.1f  %s" $class $count $worst $arrival $start]
}
close $out
