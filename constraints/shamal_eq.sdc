# ----------------------------------------------------------------------------
# shamal_eq.sdc: slice top constraints in the func and shift modes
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
    error "shamal_eq.sdc: unknown mode $mode"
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
    error "shamal_eq.sdc: unknown speed grade $grade"
}

# ============================================================================
# Clocks
# ============================================================================

# The testbench runs the ring clock at 22.5 periods of the case's core
# clock, which at 1.2 GHz is 832 ps. That grade therefore times ring_clk
# at 18.72 ns, faster than its 20 ns, as sign-off's power check runs no
# clock faster than the constraints give.
if {$mode eq "func"} {
    set core_period [dict get {1125 888.9 1200 833.3} $grade]
    set ring_period [dict get {1125 20000.0 1200 18720.0} $grade]
} else {
    set core_period 10000.0
    set ring_period 10000.0
}
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Mode
# ============================================================================

# scan_en is 0 in func, so the scan inputs of the flops are not timed, and 1
# in shift, which opens every clock gate and times the chains alone.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ============================================================================
# Core clock ports
# ============================================================================

# Chains 0 to 33 run through the tiles and the core registers, chain 34
# through the ring registers.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_in  [format {scan_in[%d]} $chain]
    lappend core_scan_out [format {scan_out[%d]} $chain]
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in  [get_ports {scan_in[34]}]
set ring_scan_out [get_ports {scan_out[34]}]

# Flat timing counts the budgets from the mean arrival over every register
# of the slice, the tiles' too, which comes some 20 ps before the mean of
# the top's own registers at FF. A stage of the flow may therefore ask for
# that much more hold on the inputs that end at the top's own registers
# (::port_hold_margin, ps); sign-off and the views set none.
set port_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

# Budget in func             1125   1200
set func_budgets {
    west_in                 356    334
    east_out                400    375
    north_in                489    459
    north_out               489    459
    south_in                444    417
    south_out               444    417
}
foreach {name at_1125 at_1200} $func_budgets {
    if {$mode ne "func"} {
        set $name 3000
    } elseif {$grade eq "1125"} {
        set $name $at_1125
    } else {
        set $name $at_1200
    }
}

# West: samples
set_input_delay  {*}$core -max $west_in   [get_ports din_*]
set_input_delay  {*}$core -min 0          [get_ports din_*]

# East: equalized samples and decisions
set_output_delay {*}$core -max $east_out  [get_ports dout_*]
set_output_delay {*}$core -min 0          [get_ports dout_*]

# North: coefficient broadcast
set_input_delay  {*}$core -max $north_in  [get_ports bc_in_*]
set_input_delay  {*}$core -min $port_hold [get_ports bc_in_*]
set_output_delay {*}$core -max $north_out [get_ports bc_out_*]
set_output_delay {*}$core -min 0          [get_ports bc_out_*]

# South: scan; the reset and the strap are asynchronous, below
set south_core_in [concat [get_ports scan_en] $core_scan_in]
set_input_delay  {*}$core -max $south_in  $south_core_in
set_input_delay  {*}$core -min $port_hold $south_core_in
set_output_delay {*}$core -max $south_out $core_scan_out
set_output_delay {*}$core -min 0          $core_scan_out

# ============================================================================
# Ring clock ports
# ============================================================================

# Budget              func   shift
set ring_in         [expr {$mode eq "func" ? 8000 : 3000}]
set ring_out        [expr {$mode eq "func" ? 8000 : 3000}]

# South: register ring; the ring reset is asynchronous, below
set ring_inputs [get_ports {ring_in ring_frame}]
set_input_delay  {*}$ring -max $ring_in   $ring_inputs
set_input_delay  {*}$ring -min 0          $ring_inputs
set_output_delay {*}$ring -max $ring_out  [get_ports ring_out]
set_output_delay {*}$ring -min 0          [get_ports ring_out]

# South: ring scan chain, on the budget of the other south ports
set_input_delay  {*}$ring -max $south_in  $ring_scan_in
set_input_delay  {*}$ring -min 0          $ring_scan_in
set_output_delay {*}$ring -max $south_out $ring_scan_out
set_output_delay {*}$ring -min 0          $ring_scan_out

# ============================================================================
# Tile scan inputs
# ============================================================================

# In func mode scan_en holds the first scan flop of every tile chain on its
# D input. The tile's timing model carries the arcs of both modes and cannot
# see that case, so its scan inputs are cut in func mode alone. Shift mode
# times them. Proof that the cut paths are false: the tile's netlist is
# proved equal to its RTL, which never reads scan_in, with scan_en held at
# 0 and scan_in free (check-equiv).
if {$mode eq "func"} {
    set_false_path -to [get_pins u_tile_r*_c*/scan_in*]
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n and ring_rst_n assert the reset synchronizers asynchronously, and
# strap_follower is static and enters a two-flop synchronizer. Their paths
# are bounded to one period of the receiving clock instead of being timed
# to an edge, and their hold checks do not apply. Their input delays count
# from the clock's edge at the pin, not from the registers' mean arrival:
# the bound ignores the capture clock's latency but keeps a reference pin's,
# which after the tree would take the whole latency of the tree off the
# bound.
set core_async [get_ports {rst_n strap_follower}]
set_input_delay  -clock clk -max $south_in $core_async
set_input_delay  -clock clk -min 0         $core_async
set_max_delay -ignore_clock_latency $core_period -from $core_async
set_false_path -hold -from $core_async

# Same for the ring reset on the ring clock.
set ring_async [get_ports ring_rst_n]
set_input_delay  -clock ring_clk -max $ring_in $ring_async
set_input_delay  -clock ring_clk -min 0        $ring_async
set_max_delay -ignore_clock_latency $ring_period -from $ring_async
set_false_path -hold -from $ring_async

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The two clocks are asynchronous. Requests, acknowledges and the core reset
# state cross through two-flop synchronizers, and the settings, access data
# and returned integrator value are held stable while their request or
# acknowledge is high. Each crossing is bounded to one core period, so that
# held data settles before the synchronized request samples it, and has no
# hold check.

# Requests, settings and access data, ring_clk to clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledges, returned value and core reset state, clk to ring_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
