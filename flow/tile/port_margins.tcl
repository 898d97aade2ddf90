# ----------------------------------------------------------------------------
# port_margins.tcl: slack behind each tile interface
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_def $::env(MARGIN_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(MARGIN_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc worst {direction delay ports} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list none none]
    }
    set path [lindex $paths 0]
    return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]]
}

# Interfaces
set interfaces {
    sample      {sample_valid_in sample_in*}             {sample_valid_out sample_out*}
    coefficient {coef_wr_in coef_index_in* coef_value_in*} {coef_wr_out coef_index_out* coef_value_out*}
    read        {grad_rd_in grad_index_in* grad_en_in}   {grad_rd_out grad_index_out* grad_en_out}
    sum         {grad_sum_in* grad_seen_in}              {grad_sum_out* grad_seen_out}
    result      {result_in*}                             {result_out* result_valid_out}
    control     {rst tile_row* tile_col*}                {}
}

set delay [expr {$::env(MARGIN_CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(MARGIN_REPORT) w]
puts $out [format "%-12s %-6s %9s  %s" interface side slack_ps endpoint]
foreach {interface inputs outputs} $interfaces {
    lassign [worst from $delay $inputs] slack endpoint
    puts $out [format "%-12s %-6s %9s  %s" $interface input $slack $endpoint]
    if {[llength $outputs]} {
        lassign [worst to $delay $outputs] slack endpoint
        puts $out [format "%-12s %-6s %9s  %s" $interface output $slack $endpoint]
    }
}
close $out
