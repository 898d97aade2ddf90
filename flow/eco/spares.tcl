# ----------------------------------------------------------------------------
# spares.tcl: spare cells for a change, chosen by query
# ----------------------------------------------------------------------------

# Reads the change's gate form (SPARE_LOGIC) against the routed top and
# writes the change list. Every name in the list comes from the layout:
# registers are found by their RTL names and spares by their cluster names,
# so the same gate form serves any relayout of the top. A gate of kind
# new:MASTER is a new cell, placed where its pins pull it.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(START_DIR)/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Registers and spares of the layout
# ============================================================================

# A register's cell is named by synthesis after the RTL register, with
# escaped brackets and a suffix for the flop's kind.
set registers [dict create]
set spares [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(c\d+_r\d+_s\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind number]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            dict lappend spares $kind $inst
        }
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master]} {
        regsub {\$_.*$} [string map {\\ {}} $name] {} register
        dict lappend registers $register $inst
    }
}

proc register_pin {register pin} {
    if {![dict exists $::registers $register]} {
        error "eco: no register $register in the layout"
    }
    set cells [dict get $::registers $register]
    if {[llength $cells] != 1} {
        error "eco: register $register has [llength $cells] cells"
    }
    set iterm [[lindex $cells 0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: register $register has no net on $pin"
    }
    return $iterm
}

# Nets that carry the same value behind buffers, in both directions. Delay
# cells are not followed, and a copy whose only loads are scan inputs is
# left out, so that no gate hangs on a hold path or a scan link.
proc scan_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            return 0
        }
    }
    return 1
}

proc copies {net} {
    set found [dict create [$net getName] $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND} || [dict exists $found [$next getName]]} {
                    continue
                }
                dict set found [$next getName] $next
                lappend queue $next
            }
        }
    }
    set usable {}
    foreach copy [dict values $found] {
        if {$copy eq [lindex [dict values $found] 0] || ![scan_only $copy]} {
            lappend usable $copy
        }
    }
    return $usable
}

# Nearest pin of a net to a place, and its distance
proc nearest {net place} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $place]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

# ============================================================================
# Gate form
# ============================================================================

set pins_of {
    inv   {A}
    buf   {A}
    nand2 {A B}
    nor2  {A B}
    xor2  {A B}
    ao22  {A1 A2 B1 B2}
    aoi22 {A1 A2 B1 B2}
    oai22 {A1 A2 B1 B2}
}

set rails {}
set lines {}
set channel [open $::env(SPARE_LOGIC)]
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} {
        continue
    }
    if {[lindex $words 0] eq "rails"} {
        set rails [lrange $words 1 end]
    } elseif {[lindex $words 0] in {source gate repeater sink}} {
        lappend lines $words
    } else {
        error "eco: cannot read \"$line\""
    }
}
close $channel
if {![llength $rails]} {
    error "eco: the gate form names no rails"
}

proc for_rail {text r} {
    while {[regexp {%\{([^\}]*)\}} $text all expression]} {
        set value [expr [string map [list {$r} $r] $expression]]
        set text [string map [list $all $value] $text]
    }
    return $text
}

# ============================================================================
# Sources and sinks of each rail
# ============================================================================

set sources [dict create]
set sinks [dict create]
foreach r $rails {
    foreach words $lines {
        lassign $words kind name register pin mode
        switch -- $kind {
            source {
                set iterm [register_pin [for_rail $register $r] $pin]
                set net [$iterm getNet]
                if {$mode eq "copies"} {
                    dict set sources $r $name [copies $net]
                } elseif {$mode eq "exact"} {
                    dict set sources $r $name [list $net]
                } else {
                    error "eco: source $name is neither copies nor exact"
                }
            }
            sink {
                set iterm [register_pin [for_rail $register $r] $pin]
                dict set sinks $r $name [list [for_rail $register $r] $iterm [centre [$iterm getInst]]]
            }
        }
    }
}

# ============================================================================
# Choice
# ============================================================================

# Gate by gate in the order of the form, each rail in turn, the free spare
# of the kind nearest to the gate's inputs and, at a tenth of the weight,
# to its rail's sink. A source counts from its nearest copy, and a gate
# from the spare chosen for it. The low weight keeps a gate beside its
# inputs, so that no weak driver of the layout or spare gate takes a long
# branch unless the gate form puts a buffer there. A repeater stands
# halfway between its input and the sink, on a net longer than its length.
set sink_weight 0.1
set chosen [dict create]
set alias [dict create]
set taken [dict create]
set new_cells [dict create]
set gate_lines [lsearch -all -inline -index 0 -regexp $lines {^(gate|repeater)$}]

# Input pins of a new cell's master, in name order
foreach words $gate_lines {
    set kind [lindex $words 2]
    if {[regexp {^new:(\S+)$} $kind -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend pins [$mterm getName]
            }
        }
        dict set pins_of $kind [lsort $pins]
    }
}

# The place that a set of weighted points pulls a new cell to: the
# weighted median in x and in y
proc median_place {points} {
    set place {}
    foreach axis {0 1} {
        set sorted [lsort -real -index $axis $points]
        set total 0.0
        foreach point $sorted {
            set total [expr {$total + [lindex $point 2]}]
        }
        set sum 0.0
        foreach point $sorted {
            set sum [expr {$sum + [lindex $point 2]}]
            if {$sum >= $total / 2.0} {
                lappend place [lindex $point $axis]
                break
            }
        }
    }
    return $place
}

# Nearest pin of any copy of a source to a place
proc source_pin {r input place} {
    set best ""
    foreach net [dict get $::sources $r $input] {
        foreach iterm [$net getITerms] {
            set point [centre [$iterm getInst]]
            set d [distance $point $place]
            if {$best eq "" || $d < [lindex $best 1]} {
                set best [list $point $d]
            }
        }
    }
    return [lindex $best 0]
}

proc place_of {r name} {
    set chosen [dict get $::chosen $r $name]
    if {[llength $chosen] == 2} {
        return $chosen
    }
    return [centre $chosen]
}

# Reach of the spares left. A spare is taken only if every logic cell
# within the plan's reach of it keeps another free spare of its kind
# within that reach, measured between cell centres as the spare check
# measures it. New cells count as logic once placed.
set reach $::env(SPARE_REACH)
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match TIE* [$master getName]]} {
        continue
    }
    lappend logic [centre $inst]
}

proc within_reach {place} {
    lassign $place x y
    set covered {}
    set index 0
    foreach point $::logic {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::reach} {
            lappend covered $index
        }
        incr index
    }
    return $covered
}

set cover [dict create]
set covers [dict create]
foreach words $gate_lines {
    set kind [lindex $words 2]
    if {[string match new:* $kind] || [dict exists $cover $kind] || ![dict exists $spares $kind]} {
        continue
    }
    set counts [lrepeat [llength $logic] 0]
    foreach spare [dict get $spares $kind] {
        set covered [within_reach [centre $spare]]
        dict set covers [$spare getName] $covered
        foreach index $covered {
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
    }
    dict set cover $kind $counts
}

proc keeps_reach {kind spare} {
    set counts [dict get $::cover $kind]
    foreach index [dict get $::covers [$spare getName]] {
        if {[lindex $counts $index] < 2} {
            return 0
        }
    }
    return 1
}

proc take_spare {kind spare} {
    set counts [dict get $::cover $kind]
    foreach index [dict get $::covers [$spare getName]] {
        lset counts $index [expr {[lindex $counts $index] - 1}]
    }
    dict set ::cover $kind $counts
}

foreach words $gate_lines {
    set inputs [lassign $words keyword name kind]
    if {![dict exists $pins_of $kind]} {
        error "eco: gate $name has kind $kind, which has no pins here"
    }
    set beyond 0
    if {$keyword eq "repeater"} {
        set inputs [lassign $inputs input beyond]
        if {[llength $inputs] || ![string is double -strict $beyond] || [string match new:* $kind]} {
            error "eco: repeater $name takes a spare kind, one input and a length"
        }
        set inputs [list $input]
    }
    if {[llength $inputs] != [llength [dict get $pins_of $kind]]} {
        error "eco: gate $name has [llength $inputs] inputs for a $kind"
    }
    foreach r $rails {
        set sink_place [lindex [lindex [dict values [dict get $sinks $r]] 0] 2]

        # A repeater on a net no longer than its length is left out, and its
        # name stands for its input's net.
        if {$keyword eq "repeater" && [distance [place_of $r $input] $sink_place] <= $beyond} {
            dict set alias $r $name $input
            dict set chosen $r $name [place_of $r $input]
            continue
        }
        if {[string match new:* $kind]} {
            set place $sink_place
            foreach input $inputs {
                if {[dict exists $chosen $r $input]} {
                    set place [place_of $r $input]
                } elseif {[dict exists $sources $r $input]} {
                    set place [source_pin $r $input $sink_place]
                }
                break
            }
            for {set pass 0} {$pass < 3} {incr pass} {
                set points [list [list {*}$sink_place $sink_weight]]
                foreach input $inputs {
                    if {[dict exists $sources $r $input]} {
                        lappend points [list {*}[source_pin $r $input $place] 1.0]
                    } else {
                        lappend points [list {*}[place_of $r $input] 1.0]
                    }
                }
                set place [median_place $points]
            }
            dict set chosen $r $name $place
            dict set new_cells "$r $name" [string range $kind 4 end]
            lappend logic $place
            foreach other [dict keys $cover] {
                set counts [dict get $cover $other]
                set near 0
                dict for {spare_name covered} $covers {
                    if {[string match *_${other}_* $spare_name] && ![dict exists $taken $spare_name]
                        && hypot([lindex [centre [$block findInst $spare_name]] 0] - [lindex $place 0],
                                 [lindex [centre [$block findInst $spare_name]] 1] - [lindex $place 1]) <= $reach} {
                        incr near
                        dict lappend covers $spare_name [llength $counts]
                    }
                }
                lappend counts $near
                dict set cover $other $counts
            }
            continue
        }
        set best ""
        foreach spare [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}] {
            if {[dict exists $taken [$spare getName]] || ![keeps_reach $kind $spare]} {
                continue
            }
            set place [centre $spare]
            set cost [expr {$sink_weight * [distance $place $sink_place]}]
            foreach input $inputs {
                if {[dict exists $sources $r $input]} {
                    set near ""
                    foreach net [dict get $sources $r $input] {
                        set d [nearest $net $place]
                        if {$d ne "" && ($near eq "" || $d < $near)} {
                            set near $d
                        }
                    }
                    set cost [expr {$cost + $near}]
                } elseif {[dict exists $chosen $r $input]} {
                    set cost [expr {$cost + [distance $place [place_of $r $input]]}]
                } else {
                    error "eco: gate $name reads $input before it is made"
                }
            }
            if {$keyword eq "repeater"} {
                set to_input [expr {$cost - $sink_weight * [distance $place $sink_place]}]
                set to_sink [distance $place $sink_place]
                set cost [expr {max($to_input, $to_sink) + 0.01 * ($to_input + $to_sink)}]
            }
            if {$best eq "" || $cost < [lindex $best 1] || ($cost == [lindex $best 1] && [$spare getName] < [[lindex $best 0] getName])} {
                set best [list $spare $cost]
            }
        }
        if {$best eq ""} {
            error "eco: no free $kind spare for gate $name of rail $r keeps every logic cell within $reach um of another"
        }
        dict set chosen $r $name [lindex $best 0]
        dict set taken [[lindex $best 0] getName] 1
        take_spare $kind [lindex $best 0]
    }
}

# ============================================================================
# Change list
# ============================================================================

proc new_net {r name} {
    while {[dict exists $::alias $r $name]} {
        set name [dict get $::alias $r $name]
    }
    return "eco_r${r}_$name"
}

proc new_cell {r name} {
    return "eco_r${r}_${name}_gate"
}

# The copy of a source that lies nearest to the gate that reads it
proc source_net {r input place} {
    set best ""
    foreach net [dict get $::sources $r $input] {
        set d [nearest $net $place]
        if {$best eq "" || $d < [lindex $best 1]} {
            set best [list $net $d]
        }
    }
    return [[lindex $best 0] getName]
}

set list [open $stage_dir/change.txt w]
set report [open $stage_dir/spares.rpt w]
puts $list "# Change list written by flow/eco/spares.tcl from $::env(SPARE_LOGIC)"
puts $report [format "%-4s %-14s %-22s %-28s %8s %8s %10s" rail gate kind cell x y to_sink]
foreach r $rails {
    foreach words $gate_lines {
        if {![dict exists $alias $r [lindex $words 1]]} {
            puts $list "net        [new_net $r [lindex $words 1]]"
        }
    }
}
dict for {key master} $new_cells {
    lassign $key r name
    lassign [dict get $chosen $r $name] x y
    puts $list [format "cell       %s %s %.3f %.3f" [new_cell $r $name] $master $x $y]
}
set used [dict create]
foreach r $rails {
    set sink_place [lindex [lindex [dict values [dict get $sinks $r]] 0] 2]
    foreach words $gate_lines {
        set inputs [lassign $words keyword name kind]
        if {[dict exists $alias $r $name]} {
            continue
        }
        if {$keyword eq "repeater"} {
            set inputs [lrange $inputs 0 0]
        }
        set place [place_of $r $name]
        if {[dict exists $new_cells "$r $name"]} {
            set cell_name [new_cell $r $name]
        } else {
            set cell_name [[dict get $chosen $r $name] getName]
            dict incr used $kind
        }
        foreach pin [dict get $pins_of $kind] input $inputs {
            if {[dict exists $sources $r $input]} {
                set net [source_net $r $input $place]
            } else {
                set net [new_net $r $input]
            }
            if {![dict exists $new_cells "$r $name"]} {
                puts $list "disconnect $cell_name $pin"
            }
            puts $list "connect    $cell_name $pin $net"
        }
        puts $list "connect    $cell_name Y [new_net $r $name]"
        lassign $place x y
        puts $report [format "%-4s %-14s %-22s %-28s %8.1f %8.1f %10.1f" $r $name $kind $cell_name $x $y \
            [distance $place $sink_place]]
    }
    dict for {name sink} [dict get $sinks $r] {
        lassign $sink register iterm
        set cell [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        puts $list "disconnect $cell $pin"
        puts $list "connect    $cell $pin [new_net $r $name]"
    }
}
close $list

set channel [open $stage_dir/used.txt w]
foreach name [lsort [dict keys $taken]] {
    puts $channel $name
}
close $channel

puts $report ""
dict for {kind count} $used {
    puts $report [format "used %-8s %4d" $kind $count]
}
puts $report [format "used %-8s %4d" spares [dict size $taken]]
puts $report [format "used %-8s %4d" new [dict size $new_cells]]
close $report
puts "eco: [dict size $taken] spares and [dict size $new_cells] new cells for [llength $rails] rails"
