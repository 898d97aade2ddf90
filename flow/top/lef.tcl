# ----------------------------------------------------------------------------
# lef.tcl: abstract of the routed slice for the chip
# ----------------------------------------------------------------------------

read_db $::env(PREVIOUS_DIR)/shamal_eq.odb

# Every layer the slice routes or powers is blocked over the whole die, so
# the chip routes over it only above M9.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/shamal_eq.lef
