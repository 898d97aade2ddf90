# ----------------------------------------------------------------------------
# change.tcl: metal-only change on a routed level, first session
# ----------------------------------------------------------------------------

# Makes the change list's edits on the routed database and takes the wires
# off every net whose pins changed. It writes the changed layout as DEF
# (patched.def), the touched nets (touched.txt) and every cell with its
# master, place and orientation (cells.tsv), against which the last session
# holds the result. route.tcl then lays the touched nets with all others
# held, and finish.tcl writes the level's files.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(START_DIR)/$design.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Start
# ============================================================================

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}

# ============================================================================
# Change list
# ============================================================================

# One edit a line: "disconnect INSTANCE PIN", "connect INSTANCE PIN NET" or
# "net NAME", which makes a new net. A connect names a net of the routed
# database or one made above it, and a pin is connected only once it has
# been freed, so a list written for another netlist stops the stage.
proc find_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $name has no pin $pin"
    }
    # Spares and their tie nets are dont_touch, which bars the edit. A spare
    # that is put to use stays free; a tie net is held again afterwards.
    $inst setDoNotTouch 0
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        dict set ::held_nets [$net getName] 1
        $net setDoNotTouch 0
    }
    return $iterm
}
set held_nets [dict create]

set edits 0
set list [open $::env(CHANGE_LIST)]
foreach line [split [read $list] "\n"] {
    # Words split at blanks, so that escaped names stand as they are
    set line [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $line]} {
        continue
    }
    switch -- [lindex $line 0] {
        disconnect {
            lassign $line - name pin
            set iterm [find_iterm $name $pin]
            if {[$iterm getNet] eq "NULL"} {
                error "metal: $name/$pin is not connected"
            }
            $iterm disconnect
        }
        connect {
            lassign $line - name pin net_name
            set iterm [find_iterm $name $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "metal: $name/$pin is still on [[$iterm getNet] getName]"
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal: no net $net_name"
            }
            $iterm connect $net
        }
        net {
            lassign $line - net_name
            if {[$block findNet $net_name] ne "NULL"} {
                error "metal: net $net_name exists already"
            }
            odb::dbNet_create $block $net_name
            continue
        }
        default {
            error "metal: cannot read \"$line\""
        }
    }
    incr edits
}
close $list
foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# Every net whose pins changed loses its wires and is laid again by the
# route session (route.tcl), where every other net is held.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {![dict size $touched]} {
    error "metal: the change list changes no net"
}

# ============================================================================
# Hand-over to the route session
# ============================================================================

set channel [open $stage_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

set channel [open $stage_dir/cells.tsv w]
foreach name [lsort [dict keys $start]] {
    lassign [dict get $start $name] master location orient
    puts $channel [join [list $name $master {*}$location $orient] "\t"]
}
close $channel

set channel [open $stage_dir/change.rpt w]
puts $channel [format "%-16s %6d" edits $edits]
puts $channel [format "%-16s %6d" nets_rerouted [dict size $touched]]
foreach name [lsort [dict keys $touched]] {
    puts $channel [format "net %-40s %s" $name [net_pins [dict get $touched $name]]]
}
close $channel

write_def $stage_dir/patched.def
puts "metal: $edits edits, [dict size $touched] nets to route again"
