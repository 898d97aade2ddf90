# ----------------------------------------------------------------------------
# metal.mk: layout tool checks of the metal-only stage
# ----------------------------------------------------------------------------

# Checks at the end of each session of the stage (see tools.mk). The edit
# session leaves the touched nets open and the load session holds no
# timing; the route session ends on the router's violations, and the last
# session times both corners, as the tile's route does. The route session
# reads no timing, so the global router says it has none (GRT-0300).
PNR_CHECKS_metal_change :=
PNR_CHECKS_metal_route  := route_violations
PNR_CHECKS_metal_load   :=
PNR_CHECKS_metal        := placement routed clocked timed
PNR_ALLOW_metal_route   := DRT-9890 GRT-0300
PNR_ALLOW_metal         := $(PNR_SCENE_ALLOW)
