# ----------------------------------------------------------------------------
# picture.tcl: the change's nets on the routed top
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the wires of the nets that the change routed again are drawn, so
# that the change stands out over the cells. Display controls need the
# GUI, so the other wires are dropped from this session.
set channel [open $::env(TOUCHED_NETS)]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name 1
}
close $channel

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    } elseif {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
