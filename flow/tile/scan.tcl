# ----------------------------------------------------------------------------
# scan.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's scan flop SDFH stores the data or scan input and has only QN,
# which matches DFFHQN. A DFFHQ (Q only) gets an inverter on the scan flop's
# QN. The scan pins SI and SE stay open until the chains are stitched after
# global placement; clock gates keep their cells.
set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set cell [$master getName]
    if {[string match ICG* $cell] || [string match SDFH* $cell]} {
        continue
    }
    if {![regexp {^DFFHQ(N?)(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $cell -> negated size flavor]} {
        lappend refused "[$inst getName] ($cell)"
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($cell)"
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D} {
        if {[dict exists $nets $pin]} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    if {$negated eq "N"} {
        if {[dict exists $nets QN]} {
            [$scan_inst findITerm QN] connect [dict get $nets QN]
        }
    } elseif {[dict exists $nets Q]} {
        set stored [odb::dbNet_create $block ${name}_stored]
        [$scan_inst findITerm QN] connect $stored
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_${flavor}] ${name}_invert]
        [$inverter findITerm A] connect $stored
        [$inverter findITerm Y] connect [dict get $nets Q]
        incr inverted
    }
    incr swapped
}
if {[llength $refused]} {
    puts [join [lrange $refused 0 19] "\n"]
    error "[llength $refused] registers have no scan twin"
}

set report [open $stage_dir/scan.rpt w]
puts $report [format "swapped   %6d" $swapped]
puts $report [format "inverted  %6d" $inverted]
close $report
puts "scan: $swapped flops swapped, $inverted with an inverter"
report_stage scan

save_stage
