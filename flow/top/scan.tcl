# ----------------------------------------------------------------------------
# scan.tcl: scan flops and chains of the top's own registers
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock domains
# ============================================================================

# Registers are sorted by the clock that reaches them before any cell
# changes, so that no chain crosses from clk to ring_clk. The database
# keeps the netlist's escapes in names, and the timer does not.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set ring_registers {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_registers [plain_name [get_full_name $cell]] 1
}

# ============================================================================
# Scan flops
# ============================================================================

# SDFH stores D or SI and has QN alone, like DFFHQN. The flops of the two
# reset synchronizers keep their asynchronous reset and stay out of scan.
# Each scan flop takes its flop's place, status and region, so the reset
# flops under the tiles stay FIRM, on the free sites that the floorplan left
# beside them, and the members of a region stay in it.
set unscanned {u_core_reset_sync.* u_ring_reset_sync.*}
set swapped {}
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    set cell [$master getName]
    if {[string match ICG* $cell] || 1 in [lmap pattern $unscanned { string match $pattern $name }]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> size flavor]} {
        lappend refused "$name ($cell)"
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        lappend refused "$name ($cell)"
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    lappend swapped $scan_inst
}
if {[llength $refused]} {
    puts [join [lrange $refused 0 19] "\n"]
    error "scan: [llength $refused] registers have no scan twin"
}

# Scan flops are wider, so the rows are legalized again.
detailed_placement
check_placement

# ============================================================================
# Chains
# ============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Removes a net that no longer has a load, with the cells that drove only
# it.
proc remove_dangling {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver $iterm
        }
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
                    return
                }
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Orders flops in horizontal lanes of one height, running west first and
# turning at the end of each lane; lanes go up or down.
proc serpentine {flops height direction} {
    set lanes [dict create]
    foreach flop $flops {
        dict lappend lanes [expr {int([lindex $flop 1] / $height)}] $flop
    }
    set order {}
    set westward 1
    foreach lane [lsort -integer -$direction [dict keys $lanes]] {
        set cells [lsort -integer -index 0 [dict get $lanes $lane]]
        if {$westward} {
            set cells [lreverse $cells]
        }
        lappend order {*}$cells
        set westward [expr {!$westward}]
    }
    return $order
}

proc center_x {flops} {
    set xs [lsort -integer [lmap flop $flops { lindex $flop 0 }]]
    return [lindex $xs [expr {[llength $xs] / 2}]]
}

set core {}
set ring {}
foreach inst $swapped {
    set box [$inst getBBox]
    set flop [list [$box xCenter] [$box yCenter] [$inst getName] $inst]
    if {[dict exists $ring_registers [plain_name [$inst getName]]]} {
        lappend ring $flop
    } else {
        lappend core $flop
    }
}

# Chains 0 to 31 leave the last tile of their row on its east edge, up to
# 290 um from their pins on the south edge. Each ends on the top's own flop
# nearest its pin, so that scan_out is registered beside its pin like every
# other slice port. No synchronizer flop ends a chain.
proc distance {flop x y} {
    return [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
}

set row_ends [dict create]
for {set chain 0} {$chain < 32} {incr chain} {
    set pin [[$block findBTerm scan_out\[$chain\]] getBBox]
    set best -1
    set index 0
    foreach flop $core {
        if {![string match *_sync.* [lindex $flop 2]]} {
            set gap [distance $flop [$pin xCenter] [$pin yCenter]]
            if {$best < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        incr index
    }
    if {$best < 0} {
        error "scan: no flop to end chain $chain"
    }
    dict set row_ends $chain [lindex $core $best]
    set core [lreplace $core $best $best]
}

# In func mode the scan inputs are timed on the core clock like D, so each
# chain must start and end near its pins on the south edge of the east
# column: the pin has half a period to reach the first flop, and the last
# flop to reach its pin. The west and east halves of the die are chained
# apart, so that a chain crosses the tile array twice and no more. Chain 32
# takes the west half's core registers and the south of the east half's,
# up to half of all. It rises through the east part, falls through the west
# part and comes back to end in the lowest lanes of the east part. Chain 33
# takes the rest of the east half, up its west side and down its east side.
# Chain 34 holds the ring registers, which sit beside its pins.
set height [expr {round($::env(SCAN_LANE_HEIGHT) * $dbu)}]
set tail   [expr {round($::env(SCAN_TAIL_HEIGHT) * $dbu)}]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set west {}
set east {}
foreach flop $core {
    if {[lindex $flop 0] < $middle} {
        lappend west $flop
    } else {
        lappend east $flop
    }
}
set east  [lsort -integer -index 1 $east]
set south [expr {max(0, [llength $core] / 2 - [llength $west])}]

set rising {}
set ending {}
foreach flop [lrange $east 0 [expr {$south - 1}]] {
    if {[lindex $flop 1] < $tail} {
        lappend ending $flop
    } else {
        lappend rising $flop
    }
}

set north [lrange $east $south end]
set split [center_x $north]
set up {}
set down {}
foreach flop $north {
    if {[lindex $flop 0] < $split} {
        lappend up $flop
    } else {
        lappend down $flop
    }
}

set chains [dict create \
    32 [concat [serpentine $rising $height increasing] [serpentine $west $height decreasing] \
        [serpentine $ending $height decreasing]] \
    33 [concat [serpentine $up $height increasing] [serpentine $down $height decreasing]] \
    34 [serpentine $ring $height decreasing]]

# A synchronizer's first stage goes right before its second, so its output
# reaches no other register and no chain ends on it.
dict for {chain order} $chains {
    set names [lmap flop $order { lindex $flop 2 }]
    foreach flop $order {
        set name [lindex $flop 2]
        if {![regexp {^(.*_sync)\.first(.*)$} $name -> prefix suffix]} {
            continue
        }
        set second [lsearch -glob $names "$prefix.q*"]
        if {$second < 0} {
            error "scan: no second stage for $name in chain $chain"
        }
        set first [lsearch -exact $names $name]
        set order [lreplace $order $first $first]
        set names [lreplace $names $first $first]
        set second [lsearch -glob $names "$prefix.q*"]
        set order [linsert $order $second $flop]
        set names [linsert $names $second $name]
    }
    dict set chains $chain $order
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_table [open $stage_dir/scan_chains.tsv w]
puts $chain_table "chain\tposition\tinstance"
set report [open $stage_dir/scan.rpt w]
puts $report [format "%-6s %-9s %6s %10s" chain clock flops length_um]

dict for {chain order} $chains {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $previous
    }
    set pin [$scan_in getBBox]
    set last_x [$pin xCenter]
    set last_y [$pin yCenter]
    set length 0
    set position 0
    foreach flop $order {
        lassign $flop x y name inst
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [output_net $inst QN]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        puts $chain_table "$chain\t$position\t$name"
        incr position
    }

    # The synthesized tie of scan_out goes, and its port buffer takes the
    # chain's last flop.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set buffer ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set tied [$input getNet]
    $input disconnect
    remove_dangling $tied
    $input connect $previous
    set pin [$scan_out getBBox]
    set length [expr {$length + abs([$pin xCenter] - $last_x) + abs([$pin yCenter] - $last_y)}]

    set clock [expr {$chain == 34 ? "ring_clk" : "clk"}]
    puts $report [format "%-6d %-9s %6d %10.1f" $chain $clock [llength $order] [expr {double($length) / $dbu}]]
}

# The row chain's net from the tile, buffered or not, moves from the port
# buffer to the end flop, whose output takes the port buffer.
dict for {chain flop} $row_ends {
    lassign $flop x y name inst
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set buffer ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set from_tile [$input getNet]
    $input disconnect
    [$inst findITerm SI] connect $from_tile
    [$inst findITerm SE] connect $scan_enable
    $input connect [output_net $inst QN]
    puts $chain_table "$chain\t0\t$name"
    set pin [$scan_out getBBox]
    set length [expr {abs([$pin xCenter] - $x) + abs([$pin yCenter] - $y)}]
    puts $report [format "%-6d %-9s %6d %10.1f   ends on %s" $chain clk 1 [expr {double($length) / $dbu}] $name]
}
close $chain_table
close $report

# ============================================================================
# Spare cells
# ============================================================================

source $::env(FLOW_DIR)/spares.tcl

# ============================================================================
# Repair
# ============================================================================

# scan_en now reaches every scan flop and is held by case analysis in both
# modes, so only repair_design -case_ports buffers it.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
spares_fix

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}
check_placement
check_constraints

save_stage def

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage scan
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage -file $stage_dir/cells.rpt
