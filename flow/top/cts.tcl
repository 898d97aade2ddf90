# ----------------------------------------------------------------------------
# cts.tcl: clock trunk to the tiles, own trees, balance, repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_scenes $::env(PREVIOUS_DIR)
set_wire_rc -clock -layers $::env(CTS_WIRE_LAYERS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

estimate_parasitics -placement
report_scenes placed

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc tile {row column} {
    return [$::block findInst u_tile_r${row}_c${column}]
}

# ============================================================================
# Trees of the top's own registers
# ============================================================================

# The tiles leave the clock net while the tree builder runs, so that its
# trees hold the top's own registers and gates alone. The tiles get the
# trunk of their own below.
set clk_net [[$block findBTerm clk] getNet]
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        [[tile $row $column] findITerm clk] disconnect
    }
}

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones
set register_roots [lmap iterm [$clk_net getITerms] { $iterm getInst }]

# ============================================================================
# Tile trunk
# ============================================================================

# clk enters the south edge in the vertical channel between tile columns 1
# and 2. The trunk rises in that channel as a binary tree of equal arms,
# so the four horizontal channels see the same delay, and each channel
# splits west and east, then again to the clock pin at the middle of each
# tile's south edge. The nodes are placed at the arms' ends and legalized.
set tile_master [[tile 0 0] getMaster]
set clock_pin   [[$tile_master findMTerm clk] getBBox]
set channel_y   [[[tile 3 0] getBBox] yMin]
set trunk_x     [[[$block findBTerm clk] getBBox] xCenter]

for {set row 0} {$row < 4} {incr row} {
    set row_y($row) [expr {[[[tile $row 0] getBBox] yMin] - $channel_y / 2}]
    for {set column 0} {$column < 4} {incr column} {
        set pin_x($row,$column) [expr {[[[tile $row $column] getBBox] xMin] + [$clock_pin xCenter]}]
    }
}
set north_y  [expr {($row_y(0) + $row_y(1)) / 2}]
set south_y  [expr {($row_y(2) + $row_y(3)) / 2}]
set middle_y [expr {($north_y + $south_y) / 2}]

# Node, parent, x and y
set nodes [list \
    root   ""     $trunk_x $row_y(3) \
    middle root   $trunk_x $middle_y \
    north  middle $trunk_x $north_y \
    south  middle $trunk_x $south_y]
for {set row 0} {$row < 4} {incr row} {
    set half [expr {$row < 2 ? "north" : "south"}]
    lappend nodes row$row $half $trunk_x $row_y($row)
    lappend nodes row${row}_west row$row [expr {($pin_x($row,0) + $pin_x($row,1)) / 2}] $row_y($row)
    lappend nodes row${row}_east row$row [expr {($pin_x($row,2) + $pin_x($row,3)) / 2}] $row_y($row)
    for {set column 0} {$column < 4} {incr column} {
        set side [expr {$column < 2 ? "west" : "east"}]
        lappend nodes tile_r${row}_c$column row${row}_$side $pin_x($row,$column) $row_y($row)
    }
}

# A node's buffer is clock_trunk_NODE and drives the net NODE_clock. A net
# that shares its driver's name loses its parasitics in a SPEF reader.
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set trunk_cells {}
set trunk_nets {}
foreach {node parent x y} $nodes {
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_$node]
    $inst setLocation [expr {round($x - [$trunk_master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${node}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    if {$parent eq ""} {
        [$inst findITerm A] connect $clk_net
    } else {
        [$inst findITerm A] connect [$block findNet ${parent}_clock]
    }
    lappend trunk_cells clock_trunk_$node
    lappend trunk_nets ${node}_clock
}
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        [[tile $row $column] findITerm clk] connect [$block findNet tile_r${row}_c${column}_clock]
    }
}
global_connect
detailed_placement

# ============================================================================
# Balance
# ============================================================================

# The top's registers must see the clock when the tiles' own registers do:
# at the tile's clock pin plus the insertion delay that its slow timing
# view gives, derated late as the timer derates the rest. The later side is
# the target, and every earlier side gets delay cells ahead of it until it
# is within the balance tolerance, about half a delay cell. A tile's delay
# cells go ahead of its leaf buffer, so that none of them drives its pin.
proc clock_tree_delay {library kind} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "pin (\"clk\")" $text]
    if {$start < 0} {
        set start [string first "pin(\"clk\")" $text]
    }
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {values\s*\(\s*"([^"]+)"} $text -> values]} {
        error "cts: no ${kind}_clock_tree_path on clk in $library"
    }
    return [lindex [split $values ,] 0]
}
set insertion_slow [clock_tree_delay $::env(TILE_LIB) max]
set insertion_fast [clock_tree_delay $::env(TILE_FAST_LIB) min]
set late_derate 1.05

set own_clock_pins {}
foreach cell [all_registers -clock clk -cells] {
    if {[string match u_tile_r* [get_full_name $cell]]
        || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend own_clock_pins $pin
        }
    }
}

proc own_latency {} {
    set total 0.0
    foreach pin $::own_clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $::own_clock_pins]}]
}

proc tile_latency {row column} {
    set arrival [get_property [get_pins u_tile_r${row}_c${column}/clk] arrival_max_rise]
    return [expr {$arrival + $::late_derate * $::insertion_slow}]
}

proc side_latency {side} {
    if {$side eq "own"} {
        return [own_latency]
    }
    return [tile_latency {*}[split $side ,]]
}

set sides {own}
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        lappend sides $row,$column
        set side_pins($row,$column) clock_trunk_tile_r${row}_c${column}/A
    }
}
set side_pins(own) [lmap inst $register_roots { get_full_name [get_pins [$inst getName]/A] }]

estimate_parasitics -placement
set balance [open $stage_dir/balance.rpt w]
puts $balance [format "%-8s %10s %10s %6s" side before_ps after_ps cells]
set target 0.0
foreach side $sides {
    set before($side) [side_latency $side]
    set target [expr {max($target, $before($side))}]
}

set pad_cells {}
foreach side $sides {
    set loads $side_pins($side)
    set location [lmap coordinate [[[$block findITerm [lindex $loads 0]] getInst] getLocation] { microns $coordinate }]
    set count 0
    while {1} {
        set latency [side_latency $side]
        if {$target - $latency <= $::env(CTS_BALANCE_TOLERANCE)} {
            break
        }
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [get_pins $loads] \
            -location $location -buffer_name clock_delay -net_name clock_delay_net -load_pins_on_diff_nets]
        if {[string match *dbInst $pad]} {
            set pad [$pad getName]
        } else {
            set pad [get_full_name $pad]
        }
        set loads [list $pad/A]
        lappend pad_cells $pad
        incr count
        estimate_parasitics -placement
        if {[side_latency $side] <= $latency} {
            error "cts: a delay cell did not delay side $side"
        }
    }
    puts $balance [format "%-8s %10.1f %10.1f %6d" $side $before($side) [side_latency $side] $count]
}
puts $balance ""
puts $balance [format "%-26s %8.1f" "tile insertion slow ps" $insertion_slow]
puts $balance [format "%-26s %8.1f" "tile insertion fast ps" $insertion_fast]
puts $balance [format "%-26s %8.1f" "target ps" $target]
close $balance

# The trunk and its delay cells are fixed from here on, so that repair
# neither sizes nor buffers them.
set_dont_touch [concat $trunk_cells $pad_cells]
set_dont_touch [get_nets $trunk_nets]
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
report_scenes tree

# ============================================================================
# Repair
# ============================================================================

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

estimate_parasitics -placement
# The kit's delay cells pad hold as the tile's do, in place of buffers.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}[hold_repair_options]
set_dont_use $::env(HOLD_CELLS)
detailed_placement

estimate_parasitics -placement
report_scenes repaired

global_connect
check_supplies
check_placement
check_constraints

save_stage def

# ============================================================================
# Reports
# ============================================================================

# Latency of the tiles' clock pins and of the top's own registers, at the
# slow and the fast corner, with the tiles' own insertion delay added.
set report [open $stage_dir/latency.rpt w]
puts $report [format "%-12s %12s %12s" side slow_ps fast_ps]
foreach side $sides {
    if {$side eq "own"} {
        set fast 0.0
        foreach pin $own_clock_pins {
            set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
        }
        set fast [expr {$fast / [llength $own_clock_pins]}]
    } else {
        set pin [get_pins u_tile_r[join [split $side ,] _c]/clk]
        set fast [expr {[get_property $pin arrival_min_rise] + 0.95 * $insertion_fast}]
    }
    puts $report [format "%-12s %12.1f %12.1f" $side [side_latency $side] $fast]
}
close $report

report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $stage_dir/skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $stage_dir/clock_latency.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $stage_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage -file $stage_dir/cells.rpt
