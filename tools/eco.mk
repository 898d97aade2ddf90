# ----------------------------------------------------------------------------
# eco.mk: layout tool checks of ECO 2 on the top
# ----------------------------------------------------------------------------

# Checks at the end of each session (see tools.mk). The spare choice reads
# the database alone. The change loads the tiles through their views and
# times both corners in one session, as the top's own ECO does.
PNR_CHECKS_top_eco_spares :=
PNR_CHECKS_top_eco_change := placement routed route_violations clocked timed
PNR_ALLOW_top_eco_change   = STA-3792 STA-3793 $(PNR_SCENE_ALLOW) DRT-9890
