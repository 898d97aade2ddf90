# ----------------------------------------------------------------------------
# pdn.tcl: M8 and M9 mesh over the slice, down to tiles and rows
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Slice grid
# ============================================================================

# M9 carries the supply pins, which the chip feeds from its bumps on a 50 um
# pitch for each rail.
define_pdn_grid -name slice -voltage_domains CORE -pins M9

# Rows of the top's own cells
add_pdn_stripe -grid slice -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid slice -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins

# Vertical M7 straps cross the tiles' M6 pins and the rows of the columns
# and channels. Their pitch is below the width of the rows in a vertical
# channel, so every row there meets a strap of each net.
add_pdn_stripe -grid slice -layer M7 \
    -width   $::env(PDN_STRAP_WIDTH) \
    -spacing $::env(PDN_STRAP_SPACING) \
    -pitch   $::env(PDN_STRAP_PITCH) \
    -offset  $::env(PDN_STRAP_OFFSET)

# Mesh
# The straps take the layers' widest wire, 2 um, four of each net in every
# 50 um bump pitch. At 1.6 um and two of each net, the drop from the bumps
# down the M9 straps alone took the slice past its 2.5% share.
add_pdn_stripe -grid slice -layer M8 \
    -width   $::env(PDN_MESH_WIDTH) \
    -spacing $::env(PDN_M8_SPACING) \
    -pitch   $::env(PDN_M8_PITCH) \
    -offset  $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid slice -layer M9 \
    -width   $::env(PDN_MESH_WIDTH) \
    -spacing $::env(PDN_M9_SPACING) \
    -pitch   $::env(PDN_M9_PITCH) \
    -offset  $::env(PDN_M9_OFFSET)

# Vias
# At the default cut pitch, the V6 cuts of the stacks up to M7 break the
# kit's V6 spacing and the V8 cuts break its wire rules.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M7} -cut_pitch $::env(PDN_M6_M7_CUT)
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT)

# ============================================================================
# Tiles
# ============================================================================

# The tiles' M6 pins meet the M7 straps with the same V6 cut pitch.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {eq_tile} \
    -halo [list $::env(HALO_X) $::env(HALO_Y)]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT)

pdngen

# ============================================================================
# Checks
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RESISTANCE)

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt
}
check_supplies

save_stage
