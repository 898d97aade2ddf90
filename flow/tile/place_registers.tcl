# ----------------------------------------------------------------------------
# place_registers.tcl: register columns and clock gates on computed sites
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]

# ============================================================================
# Rows and free sites
# ============================================================================

# Rows from the bottom up, with the spans that taps and endcaps already hold.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set row_count [llength $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set taken [lrepeat $row_count {}]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set index [expr {([$box yMin] - [lindex $rows 0 0]) / $row_height}]
    lset taken $index [concat [lindex $taken $index] [list [list [$box xMin] [$box xMax]]]]
}

proc row_of {y} {
    set index [expr {int(floor(($y - [lindex $::rows 0 0]) / double($::row_height)))}]
    return [expr {max(0, min($::row_count - 1, $index))}]
}

# The free site nearest to x (in database units) for a cell of the given
# width in this row, with a gap of REGISTER_COLUMN_GAP on its right so that
# a larger drive strength still fits.
proc free_site {index x width} {
    set gap [expr {round($::env(REGISTER_COLUMN_GAP) * $::dbu)}]
    set x [expr {$::core_x0 + $::site_width * round(double($x - $::core_x0) / $::site_width)}]
    for {set step 0} {$step < 4000} {incr step} {
        foreach candidate [list [expr {$x + $step * $::site_width}] [expr {$x - $step * $::site_width}]] {
            if {$candidate < $::core_x0 || $candidate + $width + $gap > $::core_x1} {
                continue
            }
            set clear 1
            foreach span [lindex $::taken $index] {
                if {$candidate < [lindex $span 1] && $candidate + $width + $gap > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "no free site in row $index near x $x"
}

set sites [open $stage_dir/register_sites.tsv w]
puts $sites "instance\tgroup\tx_um\ty_um\torient"

# FIRM keeps a cell where it stands through global and detailed placement,
# while repair may still size it.
proc place_on_site {inst group index x} {
    set row [lindex $::rows $index 1]
    set width [[$inst getMaster] getWidth]
    set x [free_site $index $x $width]
    set y [lindex $::rows $index 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset ::taken $index [concat [lindex $::taken $index] [list [list $x [expr {$x + $width}]]]]
    puts $::sites [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] $group \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [$row getOrient]]
}

# Register bits by their flat index, from names such as name[index]$_DFF_P_,
# which the database keeps with escaped brackets.
proc register_bits {name} {
    set prefix "$name\["
    set bits {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $inst_name] == 0} {
            scan [string range $inst_name [string length $prefix] end] %d index
            lappend bits [list $index $inst]
        }
    }
    if {![llength $bits]} {
        error "no registers named $name"
    }
    return [lsort -integer -index 0 $bits]
}

proc pin_y {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no pin $name"
    }
    return [[$bterm getBBox] yCenter]
}

set column_step [expr {round($::env(REGISTER_COLUMN_STEP) * $dbu)}]

# ============================================================================
# S0 sample register
# ============================================================================

# Each bit goes into the row of its sample_in pin, or the nearest row with a
# free column, in REGISTER_SAMPLE_COLUMNS columns beside the west edge.
set sample [register_bits $::env(REGISTER_SAMPLE)]
set columns $::env(REGISTER_SAMPLE_COLUMNS)
set used [lrepeat $row_count 0]
foreach bit [lsort -integer -decreasing -index 0 $sample] {
    lassign $bit index inst
    set wanted [row_of [pin_y sample_in\[$index\]]]
    for {set step 0} {$step < $row_count} {incr step} {
        set found -1
        foreach row [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
            if {$row >= 0 && $row < $row_count && [lindex $used $row] < $columns} {
                set found $row
                break
            }
        }
        if {$found >= 0} {
            break
        }
    }
    set column [lindex $used $found]
    lset used $found [expr {$column + 1}]
    place_on_site $inst sample $found [expr {$core_x0 + $column * $column_step}]
}

# ============================================================================
# Coefficient registers
# ============================================================================

# Word k is FIR tap t of input rail s for k = s * taps + t, and the kernels
# follow. A rail's words stand one column each, bit 0 lowest, in the middle
# of that rail's sample pins and REGISTER_COEF_X across the core, where its
# multipliers are placed. The kernels multiply cubes of any rail and stand
# in the middle of all sample pins.
set coef_bits $::env(REGISTER_COEF_BITS)
set coef [register_bits $::env(REGISTER_COEF)]
set words [expr {[llength $coef] / $coef_bits}]
set taps [expr {($words - 3) / 4}]
set rail_bits [expr {[llength $sample] / 4}]
set coef_x [expr {$core_x0 + round($::env(REGISTER_COEF_X) * ($core_x1 - $core_x0))}]
foreach bit $coef {
    lassign $bit index inst
    set word [expr {$index / $coef_bits}]
    set bit_index [expr {$index % $coef_bits}]
    if {$word < 4 * $taps} {
        set rail [expr {$word / $taps}]
        set column [expr {$word % $taps}]
        set low [pin_y sample_in\[[expr {$rail * $rail_bits}]\]]
        set high [pin_y sample_in\[[expr {($rail + 1) * $rail_bits - 1}]\]]
    } else {
        set column [expr {$word - 4 * $taps}]
        set low [pin_y sample_in\[0\]]
        set high [pin_y sample_in\[[expr {[llength $sample] - 1}]\]]
    }
    set middle [row_of [expr {($low + $high) / 2}]]
    set row [expr {$middle - $coef_bits / 2 + $bit_index}]
    place_on_site $inst coef $row [expr {$coef_x + $column * $column_step}]
}

# ============================================================================
# Gradient accumulators
# ============================================================================

# Bit b of every accumulator shares REGISTER_ACC_ROWS_PER_BIT rows, so the
# read select of each bit stays within a band, and the seen bits lie above.
# The block is centred on the grad_sum pins and REGISTER_ACC_X across.
set acc_bits $::env(REGISTER_ACC_BITS)
set acc [register_bits $::env(REGISTER_ACC)]
set seen [register_bits $::env(REGISTER_SEEN)]
set per_bit $::env(REGISTER_ACC_ROWS_PER_BIT)
set sum_bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {grad_sum_in\[*}]]
set middle [row_of [expr {([pin_y grad_sum_in\[0\]] + [pin_y grad_sum_in\[[expr {$sum_bits - 1}]\]]) / 2}]]
set base [expr {max(0, $middle - (($acc_bits + 1) * $per_bit) / 2)}]
set acc_columns [expr {([llength $seen] + $per_bit - 1) / $per_bit}]
set acc_x [expr {$core_x0 + round($::env(REGISTER_ACC_X) * ($core_x1 - $core_x0)) - $acc_columns * $column_step / 2}]
foreach bit $acc {
    lassign $bit index inst
    set word [expr {$index / $acc_bits}]
    set row [expr {$base + ($index % $acc_bits) * $per_bit + $word % $per_bit}]
    place_on_site $inst acc $row [expr {$acc_x + ($word / $per_bit) * $column_step}]
}
foreach bit $seen {
    lassign $bit word inst
    set row [expr {$base + $acc_bits * $per_bit + $word % $per_bit}]
    place_on_site $inst seen $row [expr {$acc_x + ($word / $per_bit) * $column_step}]
}

# ============================================================================
# Clock gates
# ============================================================================

# The gates stand in a block over the clk pin, REGISTER_GATE_COLUMNS to a
# row from the bottom row up, so that the tree behind each starts at the
# tile's clock root.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list [$inst getName] $inst]
    }
}
set gate_columns $::env(REGISTER_GATE_COLUMNS)
set gate_step [expr {round($::env(REGISTER_GATE_STEP) * $dbu)}]
set clock_x [[[$block findBTerm clk] getBBox] xCenter]
set gate_x [expr {$clock_x - $gate_columns * $gate_step / 2}]
set position 0
foreach gate [lsort -index 0 $gates] {
    set inst [lindex $gate 1]
    place_on_site $inst gate [expr {$position / $gate_columns}] [expr {$gate_x + ($position % $gate_columns) * $gate_step}]
    incr position
}

close $sites
save_stage def
