# ----------------------------------------------------------------------------
# eco.mk: layout tool commands and checks of the functional ECO
# ----------------------------------------------------------------------------

# The layout tool's own command that makes a routed design take on a new
# netlist: it keeps every cell that still serves and returns the number of
# nets whose pins change.
ECO_TAKE_NETLIST := update_netlist

# Checks at the end of each session (see tools.mk)
PNR_CHECKS_top_eco_table      :=
PNR_CHECKS_top_eco_netlist    :=
PNR_CHECKS_top_eco_difference :=
PNR_CHECKS_top_eco_change     := placement routed route_violations clocked timed

# The change loads the tiles through their views and times both corners in
# one session, as the release's own ECO does.
PNR_ALLOW_top_eco_change = STA-3792 STA-3793 $(PNR_SCENE_ALLOW) DRT-9890
