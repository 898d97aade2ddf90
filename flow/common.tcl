# ----------------------------------------------------------------------------
# common.tcl: libraries, stage loading and flow checks
# ----------------------------------------------------------------------------

set design    $::env(DESIGN)
set platform  $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
file delete $stage_dir/timing.rpt
set_thread_count $::env(THREADS)

# ============================================================================
# Loading
# ============================================================================

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::env(LAYOUT_DONT_USE)
}

proc open_stage {previous} {
    read_db $previous/$::design.odb
    read_libraries
    read_constraints
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    apply_tool_settings
}

# Scenes of sign-off, so that repair sees them all: each mode at the slow
# and the fast corner. The slow libraries are read first and give the cells
# their pins and functions.
set scenes {func_slow func_fast shift_slow shift_fast}

proc read_modes {} {
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
    }
    unset ::SIGNOFF_MODE
}

proc open_scenes {previous} {
    read_db $previous/$::design.odb
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty $lib
    }
    set ::clock_tree_built 0
    read_modes
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }

    # Port budgets follow a built tree, whose arrivals need the scenes.
    if {[clock_tree_exists]} {
        set ::clock_tree_built 1
        read_modes
    }
    source $::platform/setRC.tcl
    set_dont_use $::env(LAYOUT_DONT_USE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    apply_tool_settings
}

# A built tree leaves only buffers and inverters on the clock port's net.
proc clock_tree_exists {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            return 0
        }
    }
    return [expr {[llength [$net getITerms]] > 0}]
}

# Settings of the layout tool's own, which the tool's make include passes in.
proc apply_tool_settings {} {
    if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
        eval $::env(LAYOUT_TOOL_SETTINGS)
    }
    # The workload whose power the stage's repairs price, where the stage
    # names one
    if {[info exists ::env(LAYOUT_POWER_TEST)] && $::env(LAYOUT_POWER_TEST) ne ""} {
        eval $::env(LAYOUT_POWER_TEST)
    }
}

# Hold repair options of the layout tool's own for this stage, if any
proc hold_repair_options {} {
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
        return $::env(HOLD_REPAIR_OPTIONS)
    }
    return {}
}

proc save_stage {args} {
    write_db $::stage_dir/$::design.odb
    if {"def" in $args} {
        write_def $::stage_dir/$::design.def
    }
    if {"verilog" in $args} {
        write_verilog $::stage_dir/$::design.v
    }
}

# ============================================================================
# Checks
# ============================================================================

# check_setup only prints, so its report is read back: any line in it is a
# missing constraint, a loop or an unclocked register.
proc check_constraints {} {
    set report $::stage_dir/check_setup.rpt
    check_setup -verbose > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "constraints are incomplete, see $report"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] "\n"]
        error "[llength $open] supply pins are not connected"
    }
}

# ============================================================================
# Reports
# ============================================================================

proc report_stage {label} {
    set channel [open $::stage_dir/timing.rpt a]
    puts $channel [format "%-16s wns_ps %8.1f  tns_ps %10.1f" $label [worst_slack -max] [total_negative_slack -max]]
    close $channel
}

# Setup and hold of each scene
proc report_scenes {label} {
    set channel [open $::stage_dir/timing.rpt a]
    foreach scene $::scenes {
        puts $channel [format "%-16s %-11s setup wns_ps %8.1f tns_ps %10.1f  hold wns_ps %8.1f tns_ps %10.1f" \
            $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $channel
}
