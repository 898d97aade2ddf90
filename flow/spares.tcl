# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters placed by grid query
# ----------------------------------------------------------------------------

# Sourced by a placement stage after global placement, with the design
# open. A square of the grid gets one cluster, or one for each
# SPARE_CELLS_PER_CLUSTER logic cells in it where that is set, in equal
# parts along its longer side. Spare names are
# spare_c<column>_r<row>_s<part>_<kind>_<n>, ties included.

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# ============================================================================
# Grid
# ============================================================================

if {$::env(SPARE_AREA) eq "core"} {
    set spare_box [$spare_block getCoreArea]
} else {
    set spare_box [$spare_block getDieArea]
}
lassign $::env(SPARE_GRID) spare_columns spare_rows
set spare_x0 [$spare_box xMin]
set spare_y0 [$spare_box yMin]
set spare_dx [expr {double([$spare_box dx]) / $spare_columns}]
set spare_dy [expr {double([$spare_box dy]) / $spare_rows}]

# Logic cells: every standard cell but taps, fill and ties. Cells that an
# earlier stage fixed in place (FIRM: the tile's bit-slice registers) stay
# out of the query, so that clusters stand among the free logic.
set spare_cells [dict create]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]
        || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set column [expr {int(floor(($x - $spare_x0) / $spare_dx))}]
    set row    [expr {int(floor(($y - $spare_y0) / $spare_dy))}]
    if {$column < 0 || $column >= $spare_columns || $row < 0 || $row >= $spare_rows} {
        continue
    }
    dict lappend spare_cells $column,$row [list $x $y $inst]
}

set spare_per_cluster [expr {[info exists ::env(SPARE_CELLS_PER_CLUSTER)] ? $::env(SPARE_CELLS_PER_CLUSTER) : 0}]
set spare_nearest [dict create]
foreach key [dict keys $spare_cells] {
    lassign [split $key ,] column row
    set members [dict get $spare_cells $key]
    set parts 1
    if {$spare_per_cluster > 0} {
        set parts [expr {max(1, int(ceil(double([llength $members]) / $spare_per_cluster)))}]
    }
    set left   [expr {$spare_x0 + $column * $spare_dx}]
    set bottom [expr {$spare_y0 + $row * $spare_dy}]
    set wide   [expr {$spare_dx >= $spare_dy}]
    for {set part 0} {$part < $parts} {incr part} {
        if {$wide} {
            set center_x [expr {$left + ($part + 0.5) * $spare_dx / $parts}]
            set center_y [expr {$bottom + 0.5 * $spare_dy}]
        } else {
            set center_x [expr {$left + 0.5 * $spare_dx}]
            set center_y [expr {$bottom + ($part + 0.5) * $spare_dy / $parts}]
        }
        set best {}
        foreach member $members {
            lassign $member x y inst
            set inside [expr {$wide ? int(floor(($x - $left) * $parts / $spare_dx)) : int(floor(($y - $bottom) * $parts / $spare_dy))}]
            if {$inside != $part} {
                continue
            }
            set distance [expr {hypot($x - $center_x, $y - $center_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance [$inst getLocation] [$inst getName]]
            }
        }
        if {$best ne {}} {
            dict set spare_nearest $key,$part $best
        }
    }
}

# A register's clock root: the port behind its clock pin, through clock
# gates and buffers
proc spare_clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return $net
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set next {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A})} {
                set next [$iterm getNet]
            }
        }
        if {$next eq {}} {
            return {}
        }
        set net $next
    }
    return {}
}

# Registers with their clock roots, for the spare flops' clocks
set spare_registers {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set root [spare_clock_root [$clock_pin getNet]]
    if {$root ne {}} {
        set box [$inst getBBox]
        lappend spare_registers [list [$box xCenter] [$box yCenter] $root]
    }
}
if {![llength $spare_registers]} {
    error "spares: no register with a clock root"
}

# Clock roots for a cluster's flops: the first takes the nearest register's
# root, each next one the nearest register's on another root within
# SPARE_REACH, or the first's where there is none.
proc spare_flop_clocks {x y count} {
    set reach [expr {$::env(SPARE_REACH) * $::spare_dbu}]
    set roots {}
    set nearest {}
    foreach register $::spare_registers {
        lassign $register rx ry root
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        set name [$root getName]
        if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
            dict set nearest $name [list $distance $root]
        }
    }
    set order [lsort -real -index 0 [dict values $nearest]]
    set clocks [list [lindex $order 0 1]]
    foreach entry [lrange $order 1 end] {
        if {[llength $clocks] < $count && [lindex $entry 0] <= $reach} {
            lappend clocks [lindex $entry 1]
        }
    }
    while {[llength $clocks] < $count} {
        lappend clocks [lindex $clocks 0]
    }
    return $clocks
}

# ============================================================================
# Clusters
# ============================================================================

# Cells go side by side in the row of the nearest logic cell, centred on
# it, and are legalized with the rest by the stage's next placement.
set spare_tie_master [$spare_db findMaster $::env(SPARE_TIE)]
set spare_report [open $::env(STAGE_DIR)/spares.rpt w]
puts $spare_report [format "%-16s %10s %10s %6s  %-10s %s" cluster x_um y_um cells clocks nearest]
set spare_total 0

foreach key [lsort -dictionary [dict keys $spare_nearest]] {
    lassign [split $key ,] column row part
    lassign [dict get $spare_nearest $key] distance location nearest
    lassign $location x y
    set prefix spare_c${column}_r${row}_s${part}

    set cells {}
    foreach entry $::env(SPARE_KINDS) {
        lassign [split $entry :] kind cell count
        set master [$spare_db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $spare_block $master ${prefix}_${kind}_${index}]
        }
    }
    set ties {}
    for {set index 0} {$index < $::env(SPARE_TIE_COUNT)} {incr index} {
        set tie [odb::dbInst_create $spare_block $spare_tie_master ${prefix}_tie_${index}]
        set net [odb::dbNet_create $spare_block ${prefix}_tie_${index}_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $tie setDoNotTouch 1
        lappend ties $net
    }

    # Inputs, the flops' clock aside, share the ties in order.
    set flops {}
    foreach inst $cells {
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
        }
    }
    set clocks [spare_flop_clocks $x $y [llength $flops]]
    set pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [lindex $clocks [lsearch -exact $flops $inst]]
            } else {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] > $::env(SPARE_TIE_COUNT) * $::env(SPARE_TIE_FANOUT)} {
        error "spares: [llength $pins] inputs in $prefix for $::env(SPARE_TIE_COUNT) ties of $::env(SPARE_TIE_FANOUT)"
    }
    set per_tie [expr {int(ceil(double([llength $pins]) / $::env(SPARE_TIE_COUNT)))}]
    set index 0
    foreach iterm $pins {
        $iterm connect [lindex $ties [expr {$index / $per_tie}]]
        incr index
    }

    set all [concat $cells [lmap net $ties { [lindex [$net getITerms] 0] getInst }]]
    set width 0
    foreach inst $all {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $all {
        $inst setOrient R0
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr left [[$inst getMaster] getWidth]
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    incr spare_total [llength $all]
    puts $spare_report [format "%-16s %10.3f %10.3f %6d  %-10s %s" $prefix \
        [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [llength $all] \
        [join [lmap net $clocks { $net getName }] ,] $nearest]
}
puts $spare_report "clusters [dict size $spare_nearest], cells $spare_total"
close $spare_report
puts "spares: [dict size $spare_nearest] clusters, $spare_total cells"

# The stage calls this once the clusters are legal: spares are FIRM from
# then on, so that later legalization and repair leave them where the query
# put them.
proc spares_fix {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "spares: $count cells fixed in place"
}
