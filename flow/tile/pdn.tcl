# ----------------------------------------------------------------------------
# pdn.tcl: tile power grid up to M6
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(PREVIOUS_DIR)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, vertical straps on M5 and horizontal
# ones on M6. The M6 straps are the tile's supply pins, on which the top's
# grid lands; nothing of the grid lies above M6. The M5 pairs stand 2.7 um
# apart, twice as dense as the kit's default, because the tile's share of
# the static drop is only 0.5% of the supply.
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(PDN_HORIZONTAL_LAYER)
add_pdn_stripe -grid tile -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid tile -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid tile -layer $::env(PDN_VERTICAL_LAYER) \
    -width $::env(PDN_VERTICAL_WIDTH) \
    -spacing $::env(PDN_VERTICAL_SPACING) \
    -pitch $::env(PDN_VERTICAL_PITCH) \
    -offset $::env(PDN_VERTICAL_OFFSET)
add_pdn_stripe -grid tile -layer $::env(PDN_HORIZONTAL_LAYER) \
    -width $::env(PDN_HORIZONTAL_WIDTH) \
    -spacing $::env(PDN_HORIZONTAL_SPACING) \
    -pitch $::env(PDN_HORIZONTAL_PITCH) \
    -offset $::env(PDN_HORIZONTAL_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $::env(PDN_VERTICAL_LAYER)]
add_pdn_connect -grid tile -layers [list $::env(PDN_VERTICAL_LAYER) $::env(PDN_HORIZONTAL_LAYER)]
pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
