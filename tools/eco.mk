# ----------------------------------------------------------------------------
# eco.mk: layout tool checks of ECO 2 on the top
# ----------------------------------------------------------------------------

# Checks at the end of each session (see tools.mk). The spare choice and
# the edit read the database alone, the route session ends on the router's
# violations and reads no timing (GRT-0300), and the last session times the
# changed top over the tile's views, as the top's own stages do.
PNR_CHECKS_top_eco_spares   :=
PNR_CHECKS_top_metal_change :=
PNR_CHECKS_top_metal_route  := route_violations
PNR_CHECKS_top_metal_load   :=
PNR_CHECKS_top_metal        := placement routed clocked timed
PNR_ALLOW_top_metal_route   := DRT-9890 GRT-0300
PNR_ALLOW_top_metal          = STA-3792 STA-3793 $(PNR_SCENE_ALLOW)
