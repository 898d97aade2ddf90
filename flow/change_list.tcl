# ----------------------------------------------------------------------------
# change_list.tcl: edits of a change list on a routed level
# ----------------------------------------------------------------------------

# Read by the metal-only stage. One edit a line:
# "disconnect INSTANCE PIN", "connect INSTANCE PIN NET" or "net NAME",
# which makes a new net. A connect names a net of the routed database or
# one made above it, and a pin is connected only once it has been freed, so
# a list written for another netlist stops the session. Other keywords go
# to the caller's handler. Errors start with ::change_prefix.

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

# Pins of every signal net, and every cell with its master, place and
# orientation
proc start_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

proc start_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Spares and their tie nets are dont_touch, which bars the edit. A spare
# that is put to use stays free; a tie net is held again after the list.
proc find_iterm {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$::change_prefix: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::change_prefix: $name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        dict set ::held_nets [$net getName] 1
        $net setDoNotTouch 0
    }
    return $iterm
}

# Makes the list's edits and returns their count. A line whose keyword is
# not one of the three goes to the handler, or stops the session.
proc make_change_list {block path {handler ""}} {
    set ::held_nets [dict create]
    set edits 0
    set list [open $path]
    foreach line [split [read $list] "\n"] {
        # Words split at blanks, so that escaped names stand as they are
        set line [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {![llength $line]} {
            continue
        }
        switch -- [lindex $line 0] {
            disconnect {
                lassign $line - name pin
                set iterm [find_iterm $block $name $pin]
                if {[$iterm getNet] eq "NULL"} {
                    error "$::change_prefix: $name/$pin is not connected"
                }
                $iterm disconnect
            }
            connect {
                lassign $line - name pin net_name
                set iterm [find_iterm $block $name $pin]
                if {[$iterm getNet] ne "NULL"} {
                    error "$::change_prefix: $name/$pin is still on [[$iterm getNet] getName]"
                }
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "$::change_prefix: no net $net_name"
                }
                $iterm connect $net
            }
            net {
                lassign $line - net_name
                if {[$block findNet $net_name] ne "NULL"} {
                    error "$::change_prefix: net $net_name exists already"
                }
                odb::dbNet_create $block $net_name
                continue
            }
            default {
                if {$handler eq "" || ![{*}$handler $line]} {
                    error "$::change_prefix: cannot read \"$line\""
                }
            }
        }
        incr edits
    }
    close $list
    foreach name [dict keys $::held_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    return $edits
}

# Signal nets whose pins differ from the start's, by name
proc touched_nets {block start_pins} {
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
    return $touched
}
