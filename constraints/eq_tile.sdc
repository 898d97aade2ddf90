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

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "func"} {
    set period 888.9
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
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Every tile port has the same budget, whichever edge it is on. In func an
# input arrives 311 ps (35% of the period) after the clock and an output is
# needed 533 ps (60%) before the next clock. In shift both take 3 ns.
if {$mode eq "func"} {
    set input_budget 311
    set output_budget 533
} else {
    set input_budget 3000
    set output_budget 3000
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
