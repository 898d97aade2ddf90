# ----------------------------------------------------------------------------
# slice_ports.tcl: routed slice timed at its ports, one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set final $::env(FINAL_DIR)
set load  $::env(PORT_LOAD)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

# One corner alone, the tiles through their own view of it, as for the
# slice's view
read_db $final/$design.odb
read_libraries
source $platform/setRC.tcl

# The view's constraints, less the port budgets as well, since these count
# from a register's clock pin. Each port is timed below from the edge of
# the clock at its port, as the view states its arcs.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set plain [open $stage_dir/${design}_ports.sdc w]
foreach line $lines {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis|set_input_delay|set_output_delay)\M} $line]} {
        puts $plain $line
    }
}
close $plain

set ::clock_tree_built 1
read_sdc $stage_dir/${design}_ports.sdc
read_spef $final/$design.spef

# The view holds no clock uncertainty, which the chip's constraints add.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load $load [all_outputs]

# ============================================================================
# Ports and clocks
# ============================================================================

set channel [open $stage_dir/ports.part w]
puts $channel [join {port kind clock edge ps bound} "\t"]

proc record {port kind clock edge value {bound 0}} {
    puts $::channel [join [list $port $kind $clock $edge [format %.3f $value] $bound] "\t"]
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port $inputs {
    record [get_full_name $port] input - - 0
}
foreach port $outputs {
    record [get_full_name $port] output - - 0
}

# Clocks by name, each with the port that the view relates its arcs to
set clocks {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock [get_name $clock] has [llength $sources] sources, expected one port"
    }
    dict set clocks [get_name $clock] [get_full_name [lindex $sources 0]]
}
dict for {clock port} $clocks {
    record $port clock $clock - 0
}

# Worst path of a search that the clock both launches and captures
proc worst_path {clock args} {
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint_clock]
        set end   [get_property $path endpoint_clock]
        if {$start ne "" && $end ne "" && [get_name $start] eq $clock && [get_name $end] eq $clock} {
            return $path
        }
    }
    return ""
}

# A Liberty view cannot hold a max or min delay of the constraints, such as
# the bound on an asynchronous input, so the ports bound by one are marked.
# The first path of the report is the worst.
proc bound_by_delay {args} {
    with_output_to_variable text {report_checks {*}$args -group_path_count 1 -sort_by_slack}
    set first [lindex [regexp -all -inline {Startpoint:(?:(?!Startpoint:).)*} $text] 0]
    regexp {\m(max|min)_delay\M} $first
}

# ============================================================================
# Input checks
# ============================================================================

# Every output is captured at the edge of each clock at its port, for the
# whole session, so that no end goes untimed.
dict for {clock clock_port} $clocks {
    set_output_delay 0 -clock $clock -add_delay $outputs
}

# Checks carry the constraints' derates, as they do in the view. One clock
# at a time launches every input from its edge at the clock port. Setup
# counts to the next rising edge, hold to the same one.
dict for {clock clock_port} $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set search [list -${edge}_from $port -to [get_clocks $clock]]
            set path [worst_path $clock {*}$search -path_delay max]
            if {$path ne ""} {
                record $name setup $clock_port $edge [expr {$period - [get_property $path slack]}] \
                    [bound_by_delay {*}$search -path_delay max]
            }
            set path [worst_path $clock {*}$search -path_delay min]
            if {$path ne ""} {
                record $name hold $clock_port $edge [expr {-[get_property $path slack]}] \
                    [bound_by_delay {*}$search -path_delay min]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
}
dict for {clock clock_port} $clocks {
    set_input_delay 0 -clock $clock -add_delay $inputs
}

# ============================================================================
# Clock to output and insertion
# ============================================================================

# The view states delays without derates, which the chip's timing applies
# to them as to any cell's, so they are measured without.
unset_timing_derate

proc end_arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}

dict for {clock clock_port} $clocks {
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set path [worst_path $clock -from [get_clocks $clock] -${edge}_to $port -path_delay max]
            if {$path ne ""} {
                record $name output_max $clock_port $edge [end_arrival $path]
            }
            set path [worst_path $clock -from [get_clocks $clock] -${edge}_to $port -path_delay min]
            if {$path ne ""} {
                record $name output_min $clock_port $edge [end_arrival $path]
            }
        }
    }
}

# Earliest and latest edge at any register, inside the tiles as their
# views give it
dict for {clock clock_port} $clocks {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 3}
    foreach edge {rise fall} {
        set latency {(?:[^\n]*\n)*?\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n}
        if {![regexp "$edge -> $edge\n$latency" $text -> early late]} {
            error "no $edge latency of $clock in:\n$text"
        }
        record $clock_port insertion_min $clock_port $edge $early
        record $clock_port insertion_max $clock_port $edge $late
    }
}
close $channel
file rename -force $stage_dir/ports.part $stage_dir/ports.tsv
