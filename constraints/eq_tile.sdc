# ----------------------------------------------------------------------------
# eq_tile.sdc: tile constraints in the func and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "eq_tile.sdc: unknown mode $mode"
}

# Speed grade, 1125 or 1200 MHz
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1125
}
if {$grade ni {1125 1200}} {
    error "eq_tile.sdc: unknown speed grade $grade"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "func"} {
    set period [dict get {1125 888.9 1200 833.3} $grade]
} else {
    set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ============================================================================
# Mode
# ============================================================================

# scan_en selects the mode. Held at 0 in func, so the scan inputs of the
# flops are not timed; held at 1 in shift, which opens every clock gate and
# times the chains alone.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each interface joins a tile's east registers to the next tile's west
# logic. In func an output must be valid 45 ps (wire and neighbour skew)
# before the next tile's input delay, and an output may change no earlier
# than 30 ps (neighbour skew) after the next tile's input minimum. Shift
# gives every port 4 ns out and 6.1 ns in. Values in ps. Each grade splits
# its cycle afresh, and the minimum delays are the same in both.
set interfaces {
    sample      {sample_valid_in sample_in*}
                {sample_valid_out sample_out*}
    coefficient {coef_wr_in coef_index_in* coef_value_in*}
                {coef_wr_out coef_index_out* coef_value_out*}
    read        {grad_rd_in grad_index_in* grad_en_in}
                {grad_rd_out grad_index_out* grad_en_out}
    sum         {grad_sum_in* grad_seen_in}
                {grad_sum_out* grad_seen_out}
    result      {result_in*}
                {result_out* result_valid_out}
    scan        {scan_in*}
                {scan_out*}
    control     {rst scan_en tile_row* tile_col*}
                {}
}

#                 input          output
#                 max    min     max    min
set grade_budgets {
    1125 {
        sample        430    10      477   -32
        coefficient   375    15      532   -37
        read          311    15      596   -37
        sum           353   -13      554    -9
        result        476    20      431   -42
        scan          311    -2      431   -20
        control       311     0        -     -
    }
    1200 {
        sample        411    10      441   -32
        coefficient   373    15      479   -37
        read          281    15      571   -37
        sum           332   -13      520    -9
        result        499    20      353   -42
        scan          281    -2      353   -20
        control       290     0        -     -
    }
}
set budgets [dict get $grade_budgets $grade]

foreach {interface input_max input_min output_max output_min} $budgets {
    dict set budget $interface [list $input_max $input_min $output_max $output_min]
}
foreach {interface inputs outputs} $interfaces {
    lassign [dict get $budget $interface] input_max input_min output_max output_min
    if {$mode eq "shift"} {
        set input_max  6100
        set output_max 4000
    }
    set_input_delay {*}$outside -max $input_max [get_ports $inputs]
    set_input_delay {*}$outside -min $input_min [get_ports $inputs]
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output_max [get_ports $outputs]
        set_output_delay {*}$outside -min $output_min [get_ports $outputs]
    }
}
