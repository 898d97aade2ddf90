# ----------------------------------------------------------------------------
# synth_top.tcl: synthesis of the slice top around the tile macro
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth_top.tcl, with the settings of synth.tcl and
# TILE_LIB and TILE_LEF in the environment.

# Tile as a macro
# Its Liberty view goes last, since the first library sets the time unit.
if {$::env(TILE_LIB) ne ""} {
    lappend ::env(LIB_FILES) $::env(TILE_LIB)
    lappend ::env(LEF_FILES) $::env(TILE_LEF)
} else {
    # Until the tile has a view, its RTL is read and kept as a black box:
    # synth.tcl's read_rtl gets -blackbox eq_tile.
    rename read_rtl read_rtl_whole
    proc read_rtl {args} {
        read_rtl_whole -blackbox eq_tile {*}$args
    }
}

source [file join [file dirname [info script]] synth.tcl]
