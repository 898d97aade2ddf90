# ----------------------------------------------------------------------------
# difference.tcl: trial of the change on the routed release
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_db $::env(START_DIR)/$design.odb
read_libraries
read_constraints

set block [ord::get_db_block]

# Cells and the pins of every net before the change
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

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins [$net getName] [net_pins $net]
    }
}

set changed [{*}$::env(TAKE_NETLIST) $::env(ECO_NETLIST)]

# What the change adds, removes and rewires
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
        dict unset cells $name
    } else {
        lappend added [list $name [[$inst getMaster] getName]]
    }
}
set rewired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
        lappend rewired $name
    }
}

set report [open $stage_dir/difference.rpt w]
puts $report [format "%-24s %6d" cells_added [llength $added]]
puts $report [format "%-24s %6d" cells_removed [dict size $cells]]
puts $report [format "%-24s %6d" nets_changed [llength $rewired]]
puts $report [format "%-24s %6d" nets_with_other_pins $changed]
puts $report ""
foreach cell [lsort -index 0 $added] {
    puts $report [format "added    %-40s %s" {*}$cell]
}
foreach name [lsort [dict keys $cells]] {
    puts $report [format "removed  %-40s %s" $name [dict get $cells $name]]
}
foreach name [lsort $rewired] {
    puts $report [format "net      %s" $name]
}
close $report
