# ----------------------------------------------------------------------------
# abstract.tcl: tile LEF and timing view at one corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

# Libraries of this corner alone
# With several corners loaded, every view gets the slow clock-to-output.
read_libraries
read_db $::env(TILE_ODB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Tile state
# ============================================================================

set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set placed 1
        break
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A built tree leaves only buffers on the clock port.
set clock_tree 1
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        set clock_tree 0
        break
    }
}
set ::clock_tree_built $clock_tree

# ============================================================================
# Constraints
# ============================================================================

# The driving cell would count into every arc of the view, about 25 ps that
# the top's own input drivers then add again, so the view is made from the
# tile constraints without it.
set source [open $::env(TILE_SDC)]
set lines [split [read $source] "\n"]
close $source
set plain [open $stage_dir/eq_tile_views.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $plain $line
    }
}
close $plain
read_sdc $stage_dir/eq_tile_views.sdc

if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/eq_tile.spef
    read_spef $stage_dir/eq_tile.spef
} elseif {$placed} {
    estimate_parasitics -placement
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name eq_tile_$corner $views/eq_tile_$corner.lib
if {$corner eq $::env(LEF_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $views/eq_tile.lef
}

set report [open $stage_dir/view.rpt w]
puts $report [format "%-12s %s" corner $corner]
puts $report [format "%-12s %s" database $::env(TILE_ODB)]
puts $report [format "%-12s %d" placed $placed]
puts $report [format "%-12s %d" routed $routed]
puts $report [format "%-12s %d" "clock tree" $clock_tree]
close $report
