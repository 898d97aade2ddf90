# ----------------------------------------------------------------------------
# floorplan.tcl: slice die, tile array, rows, taps and pins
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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc tile {row column} {
    global block
    set inst [$block findInst u_tile_r${row}_c${column}]
    if {$inst eq "NULL"} {
        error "floorplan: no tile u_tile_r${row}_c${column} in the netlist"
    }
    return $inst
}

# ============================================================================
# Placement grid
# ============================================================================

# A tile origin must sit on a site and on the tracks of every layer that
# carries its pins, so that each pin lies on a track of the top.
set tile_master [[tile 0 0] getMaster]
foreach library [$db getLibs] {
    foreach candidate [$library getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} {
            set site $candidate
        }
    }
}
set grid_x [$site getWidth]
set grid_y [$site getHeight]

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
proc lcm {a b} {
    return [expr {$a / [gcd $a $b] * $b}]
}

foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set grid_y [lcm $grid_y [$layer getPitchY]]
            } else {
                set grid_x [lcm $grid_x [$layer getPitchX]]
            }
        }
    }
}

proc snap_down {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

# ============================================================================
# Die
# ============================================================================

# West column: input port registers, the fan-out of the sample bus to the
# four rows and the registers that launch each row's writes. East column:
# output port registers, LMS engines, broadcast and ring. Channels take the
# largest width on the grid up to their limit.
set west_column  [snap_down [expr {$::env(WEST_COLUMN) * $dbu}] $grid_x]
set east_column  [snap_down [expr {$::env(EAST_COLUMN) * $dbu}] $grid_x]
set channel_max  [expr {$::env(CHANNEL_MAX) * $dbu}]
set north_margin [expr {$::env(NORTH_MARGIN) * $dbu}]

set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set pitch_x [snap_down [expr {$tile_width + $channel_max}] $grid_x]
set pitch_y [snap_down [expr {$tile_height + $channel_max}] $grid_y]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]

set die_width  [expr {$west_column + 4 * $tile_width + 3 * $channel_x + $east_column}]
set die_height [expr {4 * $pitch_y + $north_margin}]
set die_width  [snap_down [expr {$die_width + [$site getWidth] - 1}] [$site getWidth]]
set die_height [snap_down [expr {$die_height + 2 * [$site getHeight] - 1}] [expr {2 * [$site getHeight]}]]

# The rows stop one row short of the south and north edges. A supply rail
# is centered on the edge of its row, so a row on the die's edge would put
# half a rail, and the ends of the straps above it, outside the die.
set die  [list 0 0 [microns $die_width] [microns $die_height]]
set core [list 0 [microns [$site getHeight]] [microns $die_width] [microns [expr {$die_height - [$site getHeight]}]]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# The tile abstracts block M1 to M6, so over the tiles the router has M7
# alone, in its preferred vertical direction.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ============================================================================
# Tile array
# ============================================================================

# Row 0 (XI) at the north, column 0 (phase 0) at the west, all in R0. Each
# row has its horizontal channel below it.
set halo_x $::env(HALO_X)
set halo_y $::env(HALO_Y)
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set x [expr {$west_column + $column * $pitch_x}]
        set y [expr {$channel_y + (3 - $row) * $pitch_y}]
        set inst [tile $row $column]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set x0 [expr {max(0.0, [microns $x] - $halo_x)}]
        set y0 [expr {max(0.0, [microns $y] - $halo_y)}]
        set x1 [expr {min([microns $die_width], [microns [expr {$x + $tile_width}]] + $halo_x)}]
        set y1 [expr {min([microns $die_height], [microns [expr {$y + $tile_height}]] + $halo_y)}]
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# ============================================================================
# Channel blockages
# ============================================================================

# A cell in a vertical channel beside a tile can reach a cell at its own
# height in the next vertical channel only around the tile, and the router
# does not search that far: repeaters set there by repair crossed the tiles
# at global route. The vertical channels therefore take cells only where
# they meet the horizontal channels, and in three windows of the channel
# between columns 1 and 2 at the split points of the clock trunk.
proc tile_box {row column} {
    set box [[tile $row $column] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
proc block {x0 y0 x1 y1} {
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        lappend ::blocked [list $x0 $y0 $x1 $y1]
    }
}

for {set row 0} {$row < 4} {incr row} {
    set center($row) [expr {[lindex [tile_box $row 0] 1] - $channel_y / 2}]
}
set north  [expr {($center(0) + $center(1)) / 2}]
set south  [expr {($center(2) + $center(3)) / 2}]
set window [expr {round($::env(TRUNK_WINDOW) * $dbu / 2)}]
set splits [list $south [expr {($north + $south) / 2}] $north]

for {set column 0} {$column < 3} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        lassign [tile_box $row $column] - y0 x0 y1
        set x1 [lindex [tile_box $row [expr {$column + 1}]] 0]
        set spans [list $y0 $y1]
        if {$column == 1} {
            set spans {}
            set low $y0
            foreach split $splits {
                if {$split > $y0 && $split < $y1} {
                    lappend spans $low [expr {$split - $window}]
                    set low [expr {$split + $window}]
                }
            }
            lappend spans $low $y1
        }
        foreach {low high} $spans {
            block $x0 $low $x1 $high
        }
    }
}

# The east end of each horizontal channel is closed for EAST_MOUTH um. The
# logic between the tiles' east pins and the engines otherwise gathers
# there, where every wire of the row turns into the east column, and left
# the mouths beyond what detailed routing can fill.
set mouth [expr {round($::env(EAST_MOUTH) * $dbu)}]
for {set row 0} {$row < 4} {incr row} {
    set top  [lindex [tile_box $row 3] 1]
    set east [lindex [tile_box $row 3] 2]
    block [expr {$east - $mouth}] [expr {$top - $channel_y}] [expr {$east + round($halo_x * $dbu)}] $top
}

# ============================================================================
# Rows and taps
# ============================================================================

# Rows are cut out of the blocked stretches before the taps go in. A row
# left under a blockage holds no cells but still counts as a row without a
# tap, and a tap placed there sits under the blockage, which legalization
# refuses.
proc cut_row {row x0 x1} {
    global block
    set box    [$row getBBox]
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y      [$box yMin]
    set left   [expr {($x0 - $origin) / $width}]
    set right  [expr {($x1 - $origin + $width - 1) / $width}]
    set sites  [$row getSiteCount]
    odb::dbRow_destroy $row
    if {$left > 0} {
        odb::dbRow_create $block ${name}_a $site $origin $y $orient HORIZONTAL $left $width
    }
    if {$right < $sites} {
        odb::dbRow_create $block ${name}_b $site [expr {$origin + $right * $width}] $y $orient HORIZONTAL \
            [expr {$sites - $right}] $width
    }
}

foreach area $blocked {
    lassign $area x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            cut_row $row $x0 $x1
        }
    }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ============================================================================
# Tile reset flops
# ============================================================================

# Each tile's reset flop (tile_rst[4r + c]) stands in the channel row below
# the tile's halo, under the tile's rst pin. FIRM holds it there through
# placement, while repair may still size it. Twelve free sites on its right
# leave room for its scan twin at the largest drive (0.6 um wider).
set rst_pin    [[$tile_master findMTerm rst] getBBox]
set site_width [$site getWidth]
set drive_gap  [expr {12 * $site_width}]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_is_free {x y width height} {
    foreach box $::taken {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            return 0
        }
    }
    return 1
}

for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set index [expr {4 * $row + $column}]
        set flops [lmap inst [$block getInsts] {
            if {![string match "tile_rst\\\[$index\\\]*" [string map {\\ {}} [$inst getName]]]} continue
            set inst
        }]
        if {[llength $flops] != 1} {
            error "floorplan: expected one reset flop tile_rst\[$index\], found [llength $flops]"
        }
        set flop [lindex $flops 0]
        lassign [[tile $row $column] getLocation] tile_x tile_y
        set pin_x   [expr {$tile_x + ([$rst_pin xMin] + [$rst_pin xMax]) / 2}]
        set ceiling [expr {$tile_y - round($halo_y * $dbu)}]
        set width   [[$flop getMaster] getWidth]
        set height  [[$flop getMaster] getHeight]

        # Row segment under the pin, nearest below the halo
        set chosen ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {[$box yMax] <= $ceiling && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x
                && ($chosen eq "" || [$box yMax] > [[$chosen getBBox] yMax])} {
                set chosen $candidate
            }
        }
        if {$chosen eq ""} {
            error "floorplan: no row below the rst pin of tile ($row, $column)"
        }
        set box [$chosen getBBox]
        set origin [expr {[$box xMin] + $site_width * round(double($pin_x - $width / 2 - [$box xMin]) / $site_width)}]
        set placed 0
        for {set step 0} {$step < 200 && !$placed} {incr step} {
            foreach x [list [expr {$origin + $step * $site_width}] [expr {$origin - $step * $site_width}]] {
                if {$x >= [$box xMin] && $x + $width + $drive_gap <= [$box xMax]
                    && [site_is_free $x [$box yMin] [expr {$width + $drive_gap}] $height]} {
                    $flop setOrient [$chosen getOrient]
                    $flop setLocation $x [$box yMin]
                    $flop setPlacementStatus FIRM
                    lappend taken [list $x [$box yMin] [expr {$x + $width + $drive_gap}] [$box yMax]]
                    set placed 1
                    break
                }
            }
        }
        if {!$placed} {
            error "floorplan: no free site for tile_rst\[$index\] below tile ($row, $column)"
        }
    }
}

# ============================================================================
# Regions of the control logic
# ============================================================================

# The registers of each function are held where the data flow puts them, and
# their logic follows them. Each LMS engine sits in the east column beside
# its row, with the broadcast lanes at the north end and the ring and resets
# at the south end, each end one channel high. The registers that launch a
# row's gradient read sit in the west column beside tile (r, 0): the tile
# wants them 311 ps after the clock, which a wire across the die cannot
# give, while their own inputs have a whole cycle. The row write stays with
# its engine instead, since the LMS update that feeds it takes most of the
# cycle and the tile takes the write about 600 ps after the clock. This
# keeps most logic out of the channels, which carry the wires, the repeaters
# and the clock tree. Regions must not overlap, or legalization fails.
set array_east [expr {$west_column + 4 * $tile_width + 3 * $channel_x}]
set west_right [expr {$west_column - round($halo_x * $dbu)}]

# A lane along the array's east edge is left out of the regions, so that
# the nets from the east pins of column 3 to the south pins (scan_out) find
# room for repeaters beside the tile.
set east_lane [snap_down [expr {$::env(EAST_LANE) * $dbu}] $grid_x]
set east_left [expr {$array_east + round($halo_x * $dbu) + $east_lane}]

# Band of a column beside a row: the row and the channel below it, with the
# ends of the east column left out.
proc band {row left right} {
    global pitch_y die_height channel_y
    set low [expr {$row == 3 ? $channel_y : (3 - $row) * $pitch_y}]
    set high [expr {$row == 0 ? $die_height - $channel_y : (4 - $row) * $pitch_y}]
    return [list $left $low $right $high]
}

# The launch registers take the half of the west column next to the tiles.
# The half beside the pins holds the input port registers and the
# repeaters of the sample bus, which the launch regions keep out.
set west_lane [snap_down [expr {$::env(WEST_LANE) * $dbu}] $grid_x]

# The core side's settings registers stand alone in a closed region in the
# channel below tile (3, 3). Left free, or only suggested there, a rail's
# step bits split between the channels above and below that tile, some
# 65 um apart, where no spare gate of a metal-only change can stand within
# reach of both (run R29). The placer kept no register in an open region.
set settings_width [snap_down [expr {$::env(SETTINGS_WIDTH) * $dbu}] $grid_x]

set fences [list \
    broadcast [list $east_left [expr {$die_height - $channel_y}] $die_width $die_height] {u_engine_?.u_broadcast.*} \
    ring      [list $east_left 0 $die_width $channel_y] {u_ring_side.* u_*_reset_sync.* u_strap_sync.*}]
if {$settings_width > 0} {
    lappend fences settings [list [expr {$array_east - $settings_width}] 0 $array_east $channel_y] {u_core_side.settings*}
}
for {set row 0} {$row < 4} {incr row} {
    lappend fences launch_$row [band $row $west_lane $west_right] [lmap name {grad_read grad_index} {
        string cat u_engine_$row. $name *
    }]
    lappend fences engine_$row [band $row $east_left $die_width] [list u_engine_$row.* u_output_port.gen_rail?$row?.*]
}

# A region holds its members and keeps other cells out. In the east column
# that kept out the engines' own logic, which synthesis names without the
# module, and every repeater, which piled up in the east lane and the
# mouths of the channels, so the regions there let other cells in. The
# launch regions stay closed, which keeps the west lane for the sample bus,
# and so does the settings region.
set groups {}
foreach {fence box patterns} $fences {
    set region [odb::dbRegion_create $block $fence]
    if {![string match launch_* $fence] && $fence ne "settings"} {
        $region setRegionType SUGGESTED
    }
    odb::dbBox_create $region {*}$box
    dict set groups $fence [odb::dbGroup_create $region $fence]
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {fence box patterns} $fences {
        if {1 in [lmap pattern $patterns { string match $pattern $name }]} {
            [dict get $groups $fence] addInst $inst
            break
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

set array_south $channel_y
set array_north [expr {$channel_y + 3 * $pitch_y + $tile_height}]
set corner [expr {$::env(PIN_CORNER) * $dbu}]
set side_layer $::env(SIDE_PIN_LAYER)
set edge_layer $::env(EDGE_PIN_LAYER)

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# Spreads ports evenly from low to high along one edge, in list order.
proc spread {names edge layer low high} {
    global die_width die_height
    set count [llength $names]
    set step [expr {double($high - $low) / max($count, 1)}]
    set index 0
    foreach name $names {
        set along [microns [expr {$low + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [microns $die_width] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [microns $die_height]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# West: samples in the height order of the sample bus on the tile's west
# edge, so the fan-out to the four rows crosses itself least.
set rails {xi xq yi yq}
set rail_bits [llength [port_names din_xi*]]
set order {}
foreach mterm [$tile_master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^sample_in\[(\d+)\]$} $name -> bit]} {
        set port [format "din_%s\[%d\]" [lindex $rails [expr {$bit / $rail_bits}]] [expr {$bit % $rail_bits}]]
    } elseif {$name eq "sample_valid_in"} {
        set port din_valid
    } else {
        continue
    }
    lappend order [list [[$mterm getBBox] yMin] $port]
}
set west_ports [lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }]
if {[llength $west_ports] != [llength [port_names din_*]]} {
    error "floorplan: the tile's sample bus does not match the din ports"
}
spread $west_ports west $side_layer $array_south $array_north

# East: each rail's samples and decisions beside its row; the valid in the
# middle of the array.
for {set row 0} {$row < 4} {incr row} {
    set rail [lindex $rails $row]
    set low [expr {$channel_y + (3 - $row) * $pitch_y}]
    spread [concat [port_names dout_${rail}*] [port_names dout_dec_${rail}*]] east $side_layer $low [expr {$low + $tile_height}]
}
set middle [expr {$channel_y + 2 * $pitch_y}]
spread dout_valid east $side_layer [expr {$middle - $channel_y}] $middle

# North: broadcast lanes over the east column, lane by lane, each input
# beside its output for the follower's repeat.
set north_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach direction {in out} {
        lappend north_ports "bc_${direction}_valid\[$lane\]"
        for {set bit 0} {$bit < 5} {incr bit} {
            lappend north_ports [format "bc_%s_index\[%d\]" $direction [expr {5 * $lane + $bit}]]
        }
        for {set bit 0} {$bit < 10} {incr bit} {
            lappend north_ports [format "bc_%s_coef\[%d\]" $direction [expr {10 * $lane + $bit}]]
        }
    }
}
spread $north_ports north $edge_layer [expr {$array_east + $corner}] [expr {$die_width - $corner}]

# South: clk in the middle of the channel between tile columns 1 and 2,
# where the clock trunk rises, and scan_en beside it.
set trunk [expr {$west_column + 2 * $pitch_x - $channel_x}]
spread clk south $edge_layer $trunk [expr {$trunk + $channel_x}]
spread scan_en south $edge_layer $trunk [expr {$trunk + $channel_x / 2}]

# South, west column: the tile chains enter tile (r, 0).
set tile_scan_in {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend tile_scan_in "scan_in\[$chain\]"
}
spread $tile_scan_in south $edge_layer $corner [expr {$west_column - $corner}]

# South, east column: ring, resets, strap and the remaining chains.
set east_south [concat {ring_clk ring_rst_n ring_frame ring_in ring_out rst_n strap_follower} \
    {scan_in[32] scan_in[33] scan_in[34]} [port_names scan_out*]]
spread $east_south south $edge_layer [expr {$array_east + $corner}] [expr {$die_width - $corner}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# ============================================================================
# Results
# ============================================================================

save_stage

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-24s %10s" item um]
puts $report [format "%-24s %10.3f" "die width" [microns $die_width]]
puts $report [format "%-24s %10.3f" "die height" [microns $die_height]]
puts $report [format "%-24s %10.3f" "aspect" [expr {double($die_width) / $die_height}]]
puts $report [format "%-24s %10.3f" "tile width" [microns $tile_width]]
puts $report [format "%-24s %10.3f" "tile height" [microns $tile_height]]
puts $report [format "%-24s %10.3f" "west column" [microns $west_column]]
puts $report [format "%-24s %10.3f" "east column" [microns [expr {$die_width - $array_east}]]]
puts $report [format "%-24s %10.3f" "east lane" [microns $east_lane]]
puts $report [format "%-24s %10.3f" "vertical channel" [microns $channel_x]]
puts $report [format "%-24s %10.3f" "horizontal channel" [microns $channel_y]]
puts $report [format "%-24s %10.3f" "north margin" [microns [expr {$die_height - $array_north}]]]
puts $report [format "%-24s %10.3f" "grid x" [microns $grid_x]]
puts $report [format "%-24s %10.3f" "grid y" [microns $grid_y]]
close $report
