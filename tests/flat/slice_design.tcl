# ----------------------------------------------------------------------------
# slice_design.tcl: flat slice with parasitics and its clock trees
# ----------------------------------------------------------------------------

foreach lib $::env(SLICE_LIB_FILES) {
    read_liberty $lib
}

# The tile is linked as its netlist, so every copy is timed inside.
read_verilog $::env(SLICE_TILE_NETLIST)
read_verilog $::env(SLICE_TOP_NETLIST)
link_design shamal_eq

set tiles [get_cells -filter "ref_name == eq_tile" *]
if {[llength $tiles] == 0} {
    error "no copy of eq_tile in the top's netlist"
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(SLICE_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(SLICE_TILE_SPEF)
}

# ============================================================================
# Clock trees
# ============================================================================

# A level has its tree once the clock net at its clock pin drives only
# buffers and inverters, as in the flow. Until both trees are built the
# clocks stay ideal.
proc tree_built {pins} {
    if {[llength $pins] == 0} {
        return 0
    }
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
    }
    return 1
}

# Leaf inputs one wire on from a port or a tile pin
proc loads_from {object} {
    set loads {}
    foreach pin [get_fanout -from $object -pin_levels 1] {
        if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

set first_tile [get_full_name [lindex $tiles 0]]
set top_loads {}
foreach pin [loads_from [get_ports clk]] {
    if {![string match u_tile_r*_c*/* [get_full_name $pin]]} {
        lappend top_loads $pin
    }
}
set tile_loads [loads_from [get_pins $first_tile/clk]]

set missing {}
if {![tree_built $top_loads]} {
    lappend missing shamal_eq
}
if {![tree_built $tile_loads]} {
    lappend missing eq_tile
}
set propagated [expr {[llength $missing] == 0}]
