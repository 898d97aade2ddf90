# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters placed by grid and gate form
# ----------------------------------------------------------------------------

# Sourced by a placement stage after global placement, with the design
# open. A square of the grid gets one cluster, or one for each
# SPARE_CELLS_PER_CLUSTER logic cells in it where that is set, in equal
# parts along its longer side. Each gate form in SPARE_FORMS adds one
# cluster of its gates for each rail beside the registers that it sizes.
# Spare names are spare_c<column>_r<row>_s<part>_<kind>_<n>, ties included.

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
set spare_next_part [dict create]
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
            dict set spare_next_part $key [expr {$part + 1}]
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
    if {$count == 0} {
        return {}
    }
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
# Gate forms
# ============================================================================

# Each rail of a form gets a cluster of exactly the form's gates, centred
# on the logic cell whose farthest source is nearest. The sources are those
# that the rail reads from the form's near registers, each at the nearest
# pin of its net or of a copy behind buffers, where a metal change would
# tap it. At 1.125 GHz rail 2's step bits stand 70 um apart, north and south
# of a tile, so the middle of the registers would not do.
set spare_cells_of [dict create]
foreach entry $::env(SPARE_KINDS) {
    lassign [split $entry :] kind cell count
    dict set spare_cells_of $kind $cell
}

set spare_register_of [dict create]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
        regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} register
        dict lappend spare_register_of $register $inst
    }
}

set spare_logic {}
dict for {key members} $spare_cells {
    lappend spare_logic {*}$members
}

# Places of a source's pins: its net's and, with copies, those of every
# net behind non-inverting buffers either way. Delay cells are not
# followed, and a copy whose only loads are scan inputs is left out.
proc spare_source_places {net copies} {
    set found [list $net]
    set queue [list $net]
    while {$copies && [llength $queue]} {
        set queue [lassign $queue next]
        foreach iterm [$next getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set copy [$other getNet]
                if {$copy ne "NULL" && [$copy getSigType] ni {POWER GROUND} && $copy ni $found} {
                    lappend found $copy
                    lappend queue $copy
                }
            }
        }
    }
    set places {}
    foreach copy $found {
        set loads 0
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
                incr loads
            }
        }
        if {$copy ne $net && $loads == 0} {
            continue
        }
        foreach iterm [$copy getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend places [list [$box xCenter] [$box yCenter]]
        }
    }
    return $places
}

set spare_form_clusters {}
set spare_forms [expr {[info exists ::env(SPARE_FORMS)] ? $::env(SPARE_FORMS) : {}}]
foreach form $spare_forms {
    set rails {}
    set near {}
    set sources {}
    set gates [dict create]
    set channel [open $form]
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        switch -- [lindex $words 0] {
            "" {}
            rails  { set rails [lrange $words 1 end] }
            near   { set near [lindex $words 1] }
            source { lappend sources [lrange $words 2 4] }
            gate   { dict incr gates [lindex $words 2] }
            sink   {}
            default { error "spares: $form cannot be read at \"$line\"" }
        }
    }
    close $channel
    if {![llength $rails] || $near eq {} || ![dict size $gates]} {
        error "spares: $form lacks its rails, its near registers or its gates"
    }

    set kinds {}
    dict for {kind count} $gates {
        if {![dict exists $spare_cells_of $kind]} {
            error "spares: $form needs a $kind, which is not a spare kind"
        }
        lappend kinds $kind:[dict get $spare_cells_of $kind]:$count
    }

    foreach r $rails {
        set anchors {}
        foreach source $sources {
            lassign $source register pin mode
            while {[regexp {%\{([^\}]*)\}} $register all expression]} {
                set register [string map [list $all [expr [string map [list {$r} $r] $expression]]] $register]
            }
            if {$register ne $near && ![string match $near\\\[* $register] && ![string match $near.* $register]} {
                continue
            }
            if {![dict exists $spare_register_of $register] || [llength [dict get $spare_register_of $register]] != 1} {
                error "spares: $form names $register, which is not one register of the layout"
            }
            set iterm [[dict get $spare_register_of $register] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $mode ni {copies exact}} {
                error "spares: $form reads $register $pin $mode, which is not a net of the layout"
            }
            lappend anchors [spare_source_places [$iterm getNet] [expr {$mode eq "copies"}]]
        }
        if {![llength $anchors]} {
            error "spares: rail $r of $form reads no register of $near"
        }

        set best {}
        foreach member $spare_logic {
            lassign $member x y inst
            set farthest 0.0
            foreach places $anchors {
                set nearest {}
                foreach place $places {
                    set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
                    if {$nearest eq {} || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                set farthest [expr {max($farthest, $nearest)}]
            }
            if {$best eq {} || $farthest < [lindex $best 0]} {
                set best [list $farthest [$inst getLocation] [$inst getName] $x $y]
            }
        }
        lassign [lrange $best 3 4] x y
        set column [expr {min($spare_columns - 1, int(floor(($x - $spare_x0) / $spare_dx)))}]
        set row    [expr {min($spare_rows - 1, int(floor(($y - $spare_y0) / $spare_dy)))}]
        set part   [expr {[dict exists $spare_next_part $column,$row] ? [dict get $spare_next_part $column,$row] : 0}]
        dict set spare_next_part $column,$row [expr {$part + 1}]
        # The next free part of the square, so that no name starts another
        lappend spare_form_clusters [list spare_c${column}_r${row}_s${part} $kinds [lindex $best 1] [lindex $best 2]]
        puts [format "spares: rail %s of %s at %.1f um from its farthest source" $r [file tail $form] \
            [expr {[lindex $best 0] / $spare_dbu}]]
    }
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

proc spare_cluster {prefix kinds location nearest} {
    lassign $location x y
    set cells {}
    foreach entry $kinds {
        lassign [split $entry :] kind cell count
        set master [$::spare_db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $::spare_block $master ${prefix}_${kind}_${index}]
        }
    }
    set ties {}
    for {set index 0} {$index < $::env(SPARE_TIE_COUNT)} {incr index} {
        set tie [odb::dbInst_create $::spare_block $::spare_tie_master ${prefix}_tie_${index}]
        set net [odb::dbNet_create $::spare_block ${prefix}_tie_${index}_net]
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

    incr ::spare_total [llength $all]
    puts $::spare_report [format "%-16s %10.3f %10.3f %6d  %-10s %s" $prefix \
        [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] [llength $all] \
        [join [lmap net $clocks { $net getName }] ,] $nearest]
}

foreach key [lsort -dictionary [dict keys $spare_nearest]] {
    lassign [split $key ,] column row part
    lassign [dict get $spare_nearest $key] distance location nearest
    spare_cluster spare_c${column}_r${row}_s${part} $::env(SPARE_KINDS) $location $nearest
}
foreach cluster $spare_form_clusters {
    spare_cluster {*}$cluster
}

set spare_count [expr {[dict size $spare_nearest] + [llength $spare_form_clusters]}]
puts $spare_report "clusters $spare_count, [llength $spare_form_clusters] of them for gate forms, cells $spare_total"
close $spare_report
puts "spares: $spare_count clusters, $spare_total cells"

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
