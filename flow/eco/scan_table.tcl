# ----------------------------------------------------------------------------
# scan_table.tcl: scan connections of the routed release
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $::env(START_DIR)/$design.odb

set block [ord::get_db_block]

# The source of a net behind buffers and delay cells: an input port, or a
# cell's output pin
proc scan_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
}

# Scan inputs of every scan flop and tile, and the scan outputs
set table [open $::env(SCAN_TABLE) w]
puts $table [join {kind name pin master source_kind source_name source_pin} \t]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        set pins {SI SE}
        set kind register
    } elseif {$master eq "eq_tile"} {
        set pins {scan_en}
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend pins "scan_in\[$bit\]"
        }
        set kind tile
    } else {
        continue
    }
    foreach pin $pins {
        set source [scan_source [[$inst findITerm $pin] getNet]]
        puts $table [join [list $kind [$inst getName] $pin $master {*}$source] \t]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        puts $table [join [list port [$bterm getName] - - {*}[scan_source [$bterm getNet]]] \t]
    }
}
close $table
