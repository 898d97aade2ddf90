# ----------------------------------------------------------------------------
# picture.tcl: placement picture of the slice from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The mesh would hide the cells, and display controls need the GUI, so the
# supply wires and pins are dropped from this session before drawing.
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
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
