# ----------------------------------------------------------------------------
# slice_instances.tcl: flat slice power by instance
# ----------------------------------------------------------------------------

source tests/power/slice_power.tcl

set boundary [get_pins -of_objects $tiles]
source tests/power/power_tables.tcl
