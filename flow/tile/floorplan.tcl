# ----------------------------------------------------------------------------
# floorplan.tcl: tile outline, rows, taps and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# Netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_DIR)/$design.v
link_design $design
read_constraints
apply_tool_settings
check_constraints
report_stage synthesized

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# Each flop is counted at the size of the scan flop that replaces it after
# the floorplan, so the placed tile stays near the planned utilization.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN?(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFH${size}_ASAP7_75t_${flavor}]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]
}
set core_area [expr {$scan_area / $::env(UTILIZATION)}]

# The outline steps by 8 rows (2.16 um) up and by 0.432 um across, common
# multiples of the row and site pitches and of the M3 to M5 track pitches,
# so a tile placed on that grid keeps its pins on the top's tracks.
lassign $::env(ASPECT) aspect_width aspect_height
set margin_x $::env(MARGIN_X)
set margin_y $::env(MARGIN_Y)
set step_x $::env(STEP_X)
set step_y $::env(STEP_Y)
set core_height [expr {sqrt($core_area * $aspect_height / $aspect_width)}]
set die_height [expr {$step_y * round(($core_height + 2 * $margin_y) / $step_y)}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_width [expr {$core_area / $core_height}]
set die_width [expr {$step_x * ceil(($core_width + 2 * $margin_x) / $step_x)}]

# Once the outline is frozen, it no longer follows the netlist's area.
if {[info exists ::env(DIE_UM)] && $::env(DIE_UM) ne ""} {
    lassign $::env(DIE_UM) die_width die_height
    set core_height [expr {$die_height - 2 * $margin_y}]
}

initialize_floorplan \
    -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set outline [open $stage_dir/outline.rpt w]
set core_width [expr {$die_width - 2 * $margin_x}]
puts $outline [format "cell_area_um2       %10.2f" $cell_area]
puts $outline [format "scan_cell_area_um2  %10.2f" $scan_area]
puts $outline [format "die_um              %10.3f x %.3f" $die_width $die_height]
puts $outline [format "core_um             %10.3f x %.3f" $core_width $core_height]
puts $outline [format "utilization_pct     %10.2f" [expr {100.0 * $scan_area / ($core_width * $core_height)}]]
close $outline

# Taps
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

# ============================================================================
# Pins
# ============================================================================

# Every bus enters west as NAME_in and leaves east as NAME_out on the same
# track, so tiles abut along a row with straight wires. Buses run from the
# north edge down in the order of TILE_WEST_ORDER. Scan chain i enters at
# height (i + 0.5) / chains, beside the flops that it will be stitched to.
# An output with no west partner (the result valid, which each tile makes
# afresh) takes its slot in the same order on the east edge alone.
proc bus_of {name} {
    regsub {\[[0-9]+\]$} $name {} base
    return $base
}

proc bit_of {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

set west {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bus [bus_of $name]
    if {[string match *_in $bus]} {
        lappend west $name
    } elseif {[string match *_out $bus]} {
        set partner [regsub {_out(\[[0-9]+\])?$} $name {_in\1}]
        if {[$block findBTerm $partner] eq "NULL"} {
            lappend west $name
        }
    } elseif {$bus in $::env(SOUTH_ORDER)} {
        lappend south $name
    } else {
        error "$name has no edge: add its bus to TILE_SOUTH_ORDER or rename it"
    }
}

proc rank_of {bus} {
    set rank [lsearch -exact $::env(WEST_ORDER) [regsub {_(in|out)$} $bus {}]]
    if {$rank < 0} {
        error "bus $bus is missing from TILE_WEST_ORDER"
    }
    return $rank
}

proc compare_west {a b} {
    set order [expr {[rank_of [bus_of $a]] - [rank_of [bus_of $b]]}]
    if {$order != 0} {
        return $order
    }
    return [expr {[bit_of $b] - [bit_of $a]}]
}

set scan {}
set data {}
foreach name $west {
    if {[bus_of $name] eq "scan_in"} {
        lappend scan $name
    } else {
        lappend data $name
    }
}
set data [lsort -command compare_west $data]

# Slots from the north edge down; scan pins first, data fills the rest.
set count [expr {[llength $scan] + [llength $data]}]
set slots [lrepeat $count ""]
foreach name $scan {
    set chain [bit_of $name]
    set slot [expr {round((1.0 - ($chain + 0.5) / [llength $scan]) * ($count - 1))}]
    lset slots $slot $name
}
set next 0
foreach name $data {
    while {[lindex $slots $next] ne ""} {
        incr next
    }
    lset slots $next $name
}

set side_layer [$tech findLayer $::env(SIDE_PIN_LAYER)]
set side_tracks {}
set corner [expr {round($::env(PIN_CORNER) * $dbu)}]
foreach y [[$block findTrackGrid $side_layer] getGridY] {
    if {$y >= $corner && $y <= round($die_height * $dbu) - $corner} {
        lappend side_tracks $y
    }
}
set side_tracks [lsort -integer -decreasing $side_tracks]
if {$count > [llength $side_tracks]} {
    error "$count side pins need more than [llength $side_tracks] tracks"
}

for {set slot 0} {$slot < $count} {incr slot} {
    set index [expr {round(double($slot) * ([llength $side_tracks] - 1) / max($count - 1, 1))}]
    set y [expr {double([lindex $side_tracks $index]) / $dbu}]
    set name [lindex $slots $slot]
    if {[string match *_out [bus_of $name]]} {
        place_pin -pin_name $name -layer $::env(SIDE_PIN_LAYER) -location [list $die_width $y] -force_to_die_boundary
        continue
    }
    set partner [regsub {_in(\[[0-9]+\])?$} $name {_out\1}]
    place_pin -pin_name $name -layer $::env(SIDE_PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $partner -layer $::env(SIDE_PIN_LAYER) -location [list $die_width $y] -force_to_die_boundary
}

# South edge: clk at the middle, the others left and right of it in the
# order of TILE_SOUTH_ORDER, TILE_SOUTH_PITCH apart, on tracks clear of the
# vertical supply straps.
set south_layer [$tech findLayer $::env(SOUTH_PIN_LAYER)]
set strap_pitch $::env(PDN_VERTICAL_PITCH)
set strap_offset $::env(PDN_VERTICAL_OFFSET)
set strap_span [expr {2 * $::env(PDN_VERTICAL_WIDTH) + 2 * $::env(PDN_VERTICAL_SPACING)}]
set south_tracks {}
foreach x [[$block findTrackGrid $south_layer] getGridX] {
    set phase [expr {fmod(double($x) / $dbu - $margin_x - $strap_offset + $::env(PDN_VERTICAL_SPACING), $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $strap_span} {
        lappend south_tracks [expr {double($x) / $dbu}]
    }
}

proc nearest_track {tracks x} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

set south_names {}
foreach bus $::env(SOUTH_ORDER) {
    set bits {}
    foreach name $south {
        if {[bus_of $name] eq $bus} {
            lappend bits [list [bit_of $name] $name]
        }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
        lappend south_names [lindex $bit 1]
    }
}
set center [lsearch -exact $south_names clk]
if {$center < 0} {
    error "no clk pin on the south edge"
}
for {set position 0} {$position < [llength $south_names]} {incr position} {
    set name [lindex $south_names $position]
    set x [nearest_track $south_tracks [expr {$die_width / 2.0 + ($position - $center) * $::env(SOUTH_PITCH)}]]
    set south_tracks [lsearch -all -inline -not -exact $south_tracks $x]
    place_pin -pin_name $name -layer $::env(SOUTH_PIN_LAYER) -location [list $x 0] -force_to_die_boundary
}

# Pin table for the top
set pin_table [open $stage_dir/pins.rpt w]
puts $pin_table [format "%-24s %-6s %10s %10s" pin layer x_um y_um]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        puts $pin_table [format "%-24s %-6s %10.3f %10.3f" [$bterm getName] [[$box getTechLayer] getName] \
            [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
}
close $pin_table

save_stage def
