# ----------------------------------------------------------------------------
# picture.tcl: layout picture of the routed tile
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The straps would cover the cells and signal wires, and display controls
# need the GUI, so the supply wires are dropped from this session alone.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
