# ----------------------------------------------------------------------------
# recover_vt.tcl: slower threshold flavors back where slack allows
# ----------------------------------------------------------------------------

namespace eval recover_vt {
    variable limits {}
    variable electrical {}
    variable tries 0
    variable registers 0
    variable negative {}
}

# Each pass names two flavor suffixes (SL L) and moves cells from the first
# to the second, most slack first, in batches. A batch is kept while every slow scene keeps
# setup_margin and every fast scene hold_margin (ps), or the slack it had
# where that was less, and no slew, load or fanout limit is broken anew. A
# batch that fails is taken back and tried again in halves.
#
# Clock gates and clock tree cells are left out, since the port budgets
# count from the tree's arrivals. Registers join only with registers = 1:
# each one sets the clock-to-q of every path it launches and the setup of
# every path it ends, and the scan shift paths between them hold the tile's
# worst hold, which the hold limit then guards. Where a scene already
# misses the margin, a batch must also leave its total negative slack as it
# was, so that no path falls to the worst one.
proc recover_vt {setup_margin hold_margin {passes {SL L}} {batch 256} {registers 0}} {
    set block [ord::get_db_block]
    set start [clock milliseconds]

    # Limits
    set recover_vt::limits {}
    foreach scene $::scenes {
        if {[string match *_slow $scene]} {
            dict set recover_vt::limits $scene -max [expr {min($setup_margin, [worst_slack -max -scene $scene])}]
        } elseif {[string match *_fast $scene]} {
            dict set recover_vt::limits $scene -min [expr {min($hold_margin, [worst_slack -min -scene $scene])}]
        }
    }
    set recover_vt::registers $registers
    set recover_vt::negative {}
    foreach scene $::scenes {
        if {[string match *_slow $scene]} {
            dict set recover_vt::negative $scene [total_negative_slack -max -scene $scene]
        }
    }
    set recover_vt::electrical [recover_vt::electrical_violations]
    set recover_vt::tries 0
    set timing_before [recover_vt::timing]
    set shares_before [recover_vt::shares $block]

    # Passes
    set swapped {}
    foreach {from to} $passes {
        set candidates [recover_vt::candidates $block $from $to $setup_margin]
        set count 0
        for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
            set cells [recover_vt::with_slack [lrange $candidates $first [expr {$first + $batch - 1}]] $setup_margin]
            incr count [recover_vt::try $cells]
        }
        dict set swapped "$from to $to" [list [llength $candidates] $count]
    }

    # Summary
    set timing_after [recover_vt::timing]
    set shares_after [recover_vt::shares $block]
    puts "recover_vt: setup margin $setup_margin ps, hold margin $hold_margin ps,\
        $recover_vt::tries timing checks in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
    dict for {pass counts} $swapped {
        puts [format "recover_vt: %-8s %6d of %6d candidates swapped" $pass [lindex $counts 1] [lindex $counts 0]]
    }
    foreach flavor {SL L R} {
        puts [format "recover_vt: share %-2s %6.2f%% before %6.2f%% after" $flavor \
            [dict get $shares_before $flavor] [dict get $shares_after $flavor]]
    }
    dict for {scene checks} $recover_vt::limits {
        dict for {side limit} $checks {
            set kind [expr {$side eq "-max" ? "setup" : "hold"}]
            puts [format "recover_vt: %-11s %-5s %8.1f ps before %8.1f ps after (limit %.1f)" $scene $kind \
                [dict get $timing_before $scene] [dict get $timing_after $scene] $limit]
        }
    }
    return $swapped
}

namespace eval recover_vt {

    # Swappable cells of one flavor as {instance master slower slack}, most
    # slack first
    proc candidates {block from to setup_margin} {
        set db [ord::get_db]
        set cells {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
                continue
            }
            if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} {
                continue
            }
            set slower [$db findMaster ${base}_ASAP7_75t_$to]
            set library_cell [lindex [get_lib_cells -quiet ${base}_ASAP7_75t_$to] 0]
            if {$slower eq "NULL" || $library_cell eq ""} {
                continue
            }
            if {[get_property $library_cell dont_use]} {
                continue
            }
            set own_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
            if {$own_cell eq "" || [get_property $own_cell is_clock_gate]
                || ([get_property $own_cell is_sequential] && !$recover_vt::registers)} {
                continue
            }
            if {[drives_clock $inst]} {
                continue
            }
            lappend cells [list $inst $master $slower]
        }
        return [lsort -real -decreasing -index 3 [with_slack $cells $setup_margin]]
    }

    proc drives_clock {inst} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
        return 0
    }

    # Cells whose worst output slack still reaches the margin, with that
    # slack appended. A cell under it cannot be slowed.
    proc with_slack {cells setup_margin} {
        set kept {}
        foreach cell $cells {
            set slack inf
            foreach iterm [[lindex $cell 0] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
                    if {[string is double -strict $pin_slack]} {
                        set slack [expr {min($slack, $pin_slack)}]
                    }
                }
            }
            if {$slack >= $setup_margin} {
                lappend kept [concat [lrange $cell 0 2] $slack]
            }
        }
        return $kept
    }

    proc try {cells} {
        if {[llength $cells] == 0} {
            return 0
        }
        foreach cell $cells {
            [lindex $cell 0] swapMaster [lindex $cell 2]
        }
        if {[fits]} {
            return [llength $cells]
        }
        foreach cell $cells {
            [lindex $cell 0] swapMaster [lindex $cell 1]
        }
        if {[llength $cells] == 1} {
            return 0
        }
        set half [expr {[llength $cells] / 2}]
        return [expr {[try [lrange $cells 0 [expr {$half - 1}]]] + [try [lrange $cells $half end]]}]
    }

    proc fits {} {
        variable limits
        variable electrical
        variable negative
        variable tries
        incr tries
        dict for {scene checks} $limits {
            dict for {side limit} $checks {
                if {[worst_slack $side -scene $scene] < $limit} {
                    return 0
                }
            }
        }
        dict for {scene tns} $negative {
            if {$tns < 0 && [total_negative_slack -max -scene $scene] < $tns} {
                return 0
            }
        }
        foreach count [electrical_violations] allowed $electrical {
            if {$count > $allowed} {
                return 0
            }
        }
        return 1
    }

    proc electrical_violations {} {
        return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
    }

    # Worst setup of each slow scene and worst hold of each fast one
    proc timing {} {
        variable limits
        set result {}
        dict for {scene checks} $limits {
            dict set result $scene [worst_slack [lindex [dict keys $checks] 0] -scene $scene]
        }
        return $result
    }

    # Flavor shares in percent of the cells, as final.rpt counts them
    proc shares {block} {
        set counts [dict create L 0 R 0 SL 0]
        set total 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
                dict incr counts $flavor
                incr total
            }
        }
        dict for {flavor count} $counts {
            dict set counts $flavor [expr {100.0 * $count / max($total, 1)}]
        }
        return $counts
    }
}
