# ----------------------------------------------------------------------------
# shamal_eq.common.toml: sign-off settings of both slice grades
# ----------------------------------------------------------------------------

# ============================================================================
# Crossings (plan section 5)
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["strap_follower"]
reason = "static strap pin, changed only while rst_n is low"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_side.set_req", "u_ring_side.access_req"]
gated_by = ["core_rst"]
reason   = "four-phase requests from the ring, cleared by the core reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core_side.set_ack", "u_core_side.access_ack", "core_rst"]
gated_by = ["ring_rst"]
reason   = "four-phase acknowledges and the core reset state, cleared by the ring reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_side.held_settings", "u_ring_side.held_seed", "u_ring_side.held_rail", "u_ring_side.held_index", "u_ring_side.held_value"]
reason = "held stable while the request is high and taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_side.returned_value"]
reason = "held stable while the acknowledge is high and taken only after its synchronizer"

# ============================================================================
# Power
# ============================================================================

# The chip feeds each rail from bumps on a 50 um pitch, VDD at (25 + 50i,
# 25 + 50j) and VSS at (50 + 50i, 50 + 50j) um. Each bump is modelled as
# three points, 6 um apart, on each M9 strap of its net under its 16 um pad.
[power]
sources.VDD = [
    ["M9",  23.75,  19.0], ["M9",  23.75,  25.0], ["M9",  23.75,  31.0],
    ["M9",  23.75,  69.0], ["M9",  23.75,  75.0], ["M9",  23.75,  81.0],
    ["M9",  23.75, 119.0], ["M9",  23.75, 125.0], ["M9",  23.75, 131.0],
    ["M9",  23.75, 169.0], ["M9",  23.75, 175.0], ["M9",  23.75, 181.0],
    ["M9",  23.75, 219.0], ["M9",  23.75, 225.0], ["M9",  23.75, 231.0],
    ["M9",  23.75, 269.0], ["M9",  23.75, 275.0], ["M9",  23.75, 281.0],
    ["M9",  73.75,  19.0], ["M9",  73.75,  25.0], ["M9",  73.75,  31.0],
    ["M9",  73.75,  69.0], ["M9",  73.75,  75.0], ["M9",  73.75,  81.0],
    ["M9",  73.75, 119.0], ["M9",  73.75, 125.0], ["M9",  73.75, 131.0],
    ["M9",  73.75, 169.0], ["M9",  73.75, 175.0], ["M9",  73.75, 181.0],
    ["M9",  73.75, 219.0], ["M9",  73.75, 225.0], ["M9",  73.75, 231.0],
    ["M9",  73.75, 269.0], ["M9",  73.75, 275.0], ["M9",  73.75, 281.0],
    ["M9", 123.75,  19.0], ["M9", 123.75,  25.0], ["M9", 123.75,  31.0],
    ["M9", 123.75,  69.0], ["M9", 123.75,  75.0], ["M9", 123.75,  81.0],
    ["M9", 123.75, 119.0], ["M9", 123.75, 125.0], ["M9", 123.75, 131.0],
    ["M9", 123.75, 169.0], ["M9", 123.75, 175.0], ["M9", 123.75, 181.0],
    ["M9", 123.75, 219.0], ["M9", 123.75, 225.0], ["M9", 123.75, 231.0],
    ["M9", 123.75, 269.0], ["M9", 123.75, 275.0], ["M9", 123.75, 281.0],
    ["M9", 173.75,  19.0], ["M9", 173.75,  25.0], ["M9", 173.75,  31.0],
    ["M9", 173.75,  69.0], ["M9", 173.75,  75.0], ["M9", 173.75,  81.0],
    ["M9", 173.75, 119.0], ["M9", 173.75, 125.0], ["M9", 173.75, 131.0],
    ["M9", 173.75, 169.0], ["M9", 173.75, 175.0], ["M9", 173.75, 181.0],
    ["M9", 173.75, 219.0], ["M9", 173.75, 225.0], ["M9", 173.75, 231.0],
    ["M9", 173.75, 269.0], ["M9", 173.75, 275.0], ["M9", 173.75, 281.0],
    ["M9", 223.75,  19.0], ["M9", 223.75,  25.0], ["M9", 223.75,  31.0],
    ["M9", 223.75,  69.0], ["M9", 223.75,  75.0], ["M9", 223.75,  81.0],
    ["M9", 223.75, 119.0], ["M9", 223.75, 125.0], ["M9", 223.75, 131.0],
    ["M9", 223.75, 169.0], ["M9", 223.75, 175.0], ["M9", 223.75, 181.0],
    ["M9", 223.75, 219.0], ["M9", 223.75, 225.0], ["M9", 223.75, 231.0],
    ["M9", 223.75, 269.0], ["M9", 223.75, 275.0], ["M9", 223.75, 281.0],
    ["M9", 273.75,  19.0], ["M9", 273.75,  25.0], ["M9", 273.75,  31.0],
    ["M9", 273.75,  69.0], ["M9", 273.75,  75.0], ["M9", 273.75,  81.0],
    ["M9", 273.75, 119.0], ["M9", 273.75, 125.0], ["M9", 273.75, 131.0],
    ["M9", 273.75, 169.0], ["M9", 273.75, 175.0], ["M9", 273.75, 181.0],
    ["M9", 273.75, 219.0], ["M9", 273.75, 225.0], ["M9", 273.75, 231.0],
    ["M9", 273.75, 269.0], ["M9", 273.75, 275.0], ["M9", 273.75, 281.0],
    ["M9", 323.75,  19.0], ["M9", 323.75,  25.0], ["M9", 323.75,  31.0],
    ["M9", 323.75,  69.0], ["M9", 323.75,  75.0], ["M9", 323.75,  81.0],
    ["M9", 323.75, 119.0], ["M9", 323.75, 125.0], ["M9", 323.75, 131.0],
    ["M9", 323.75, 169.0], ["M9", 323.75, 175.0], ["M9", 323.75, 181.0],
    ["M9", 323.75, 219.0], ["M9", 323.75, 225.0], ["M9", 323.75, 231.0],
    ["M9", 323.75, 269.0], ["M9", 323.75, 275.0], ["M9", 323.75, 281.0],
    ["M9", 373.75,  19.0], ["M9", 373.75,  25.0], ["M9", 373.75,  31.0],
    ["M9", 373.75,  69.0], ["M9", 373.75,  75.0], ["M9", 373.75,  81.0],
    ["M9", 373.75, 119.0], ["M9", 373.75, 125.0], ["M9", 373.75, 131.0],
    ["M9", 373.75, 169.0], ["M9", 373.75, 175.0], ["M9", 373.75, 181.0],
    ["M9", 373.75, 219.0], ["M9", 373.75, 225.0], ["M9", 373.75, 231.0],
    ["M9", 373.75, 269.0], ["M9", 373.75, 275.0], ["M9", 373.75, 281.0],
]

sources.VSS = [
    ["M9",  42.50,  44.0], ["M9",  42.50,  50.0], ["M9",  42.50,  56.0], ["M9",  55.00,  44.0], ["M9",  55.00,  50.0], ["M9",  55.00,  56.0],
    ["M9",  42.50,  94.0], ["M9",  42.50, 100.0], ["M9",  42.50, 106.0], ["M9",  55.00,  94.0], ["M9",  55.00, 100.0], ["M9",  55.00, 106.0],
    ["M9",  42.50, 144.0], ["M9",  42.50, 150.0], ["M9",  42.50, 156.0], ["M9",  55.00, 144.0], ["M9",  55.00, 150.0], ["M9",  55.00, 156.0],
    ["M9",  42.50, 194.0], ["M9",  42.50, 200.0], ["M9",  42.50, 206.0], ["M9",  55.00, 194.0], ["M9",  55.00, 200.0], ["M9",  55.00, 206.0],
    ["M9",  42.50, 244.0], ["M9",  42.50, 250.0], ["M9",  42.50, 256.0], ["M9",  55.00, 244.0], ["M9",  55.00, 250.0], ["M9",  55.00, 256.0],
    ["M9",  92.50,  44.0], ["M9",  92.50,  50.0], ["M9",  92.50,  56.0], ["M9", 105.00,  44.0], ["M9", 105.00,  50.0], ["M9", 105.00,  56.0],
    ["M9",  92.50,  94.0], ["M9",  92.50, 100.0], ["M9",  92.50, 106.0], ["M9", 105.00,  94.0], ["M9", 105.00, 100.0], ["M9", 105.00, 106.0],
    ["M9",  92.50, 144.0], ["M9",  92.50, 150.0], ["M9",  92.50, 156.0], ["M9", 105.00, 144.0], ["M9", 105.00, 150.0], ["M9", 105.00, 156.0],
    ["M9",  92.50, 194.0], ["M9",  92.50, 200.0], ["M9",  92.50, 206.0], ["M9", 105.00, 194.0], ["M9", 105.00, 200.0], ["M9", 105.00, 206.0],
    ["M9",  92.50, 244.0], ["M9",  92.50, 250.0], ["M9",  92.50, 256.0], ["M9", 105.00, 244.0], ["M9", 105.00, 250.0], ["M9", 105.00, 256.0],
    ["M9", 142.50,  44.0], ["M9", 142.50,  50.0], ["M9", 142.50,  56.0], ["M9", 155.00,  44.0], ["M9", 155.00,  50.0], ["M9", 155.00,  56.0],
    ["M9", 142.50,  94.0], ["M9", 142.50, 100.0], ["M9", 142.50, 106.0], ["M9", 155.00,  94.0], ["M9", 155.00, 100.0], ["M9", 155.00, 106.0],
    ["M9", 142.50, 144.0], ["M9", 142.50, 150.0], ["M9", 142.50, 156.0], ["M9", 155.00, 144.0], ["M9", 155.00, 150.0], ["M9", 155.00, 156.0],
    ["M9", 142.50, 194.0], ["M9", 142.50, 200.0], ["M9", 142.50, 206.0], ["M9", 155.00, 194.0], ["M9", 155.00, 200.0], ["M9", 155.00, 206.0],
    ["M9", 142.50, 244.0], ["M9", 142.50, 250.0], ["M9", 142.50, 256.0], ["M9", 155.00, 244.0], ["M9", 155.00, 250.0], ["M9", 155.00, 256.0],
    ["M9", 192.50,  44.0], ["M9", 192.50,  50.0], ["M9", 192.50,  56.0], ["M9", 205.00,  44.0], ["M9", 205.00,  50.0], ["M9", 205.00,  56.0],
    ["M9", 192.50,  94.0], ["M9", 192.50, 100.0], ["M9", 192.50, 106.0], ["M9", 205.00,  94.0], ["M9", 205.00, 100.0], ["M9", 205.00, 106.0],
    ["M9", 192.50, 144.0], ["M9", 192.50, 150.0], ["M9", 192.50, 156.0], ["M9", 205.00, 144.0], ["M9", 205.00, 150.0], ["M9", 205.00, 156.0],
    ["M9", 192.50, 194.0], ["M9", 192.50, 200.0], ["M9", 192.50, 206.0], ["M9", 205.00, 194.0], ["M9", 205.00, 200.0], ["M9", 205.00, 206.0],
    ["M9", 192.50, 244.0], ["M9", 192.50, 250.0], ["M9", 192.50, 256.0], ["M9", 205.00, 244.0], ["M9", 205.00, 250.0], ["M9", 205.00, 256.0],
    ["M9", 242.50,  44.0], ["M9", 242.50,  50.0], ["M9", 242.50,  56.0], ["M9", 255.00,  44.0], ["M9", 255.00,  50.0], ["M9", 255.00,  56.0],
    ["M9", 242.50,  94.0], ["M9", 242.50, 100.0], ["M9", 242.50, 106.0], ["M9", 255.00,  94.0], ["M9", 255.00, 100.0], ["M9", 255.00, 106.0],
    ["M9", 242.50, 144.0], ["M9", 242.50, 150.0], ["M9", 242.50, 156.0], ["M9", 255.00, 144.0], ["M9", 255.00, 150.0], ["M9", 255.00, 156.0],
    ["M9", 242.50, 194.0], ["M9", 242.50, 200.0], ["M9", 242.50, 206.0], ["M9", 255.00, 194.0], ["M9", 255.00, 200.0], ["M9", 255.00, 206.0],
    ["M9", 242.50, 244.0], ["M9", 242.50, 250.0], ["M9", 242.50, 256.0], ["M9", 255.00, 244.0], ["M9", 255.00, 250.0], ["M9", 255.00, 256.0],
    ["M9", 292.50,  44.0], ["M9", 292.50,  50.0], ["M9", 292.50,  56.0], ["M9", 305.00,  44.0], ["M9", 305.00,  50.0], ["M9", 305.00,  56.0],
    ["M9", 292.50,  94.0], ["M9", 292.50, 100.0], ["M9", 292.50, 106.0], ["M9", 305.00,  94.0], ["M9", 305.00, 100.0], ["M9", 305.00, 106.0],
    ["M9", 292.50, 144.0], ["M9", 292.50, 150.0], ["M9", 292.50, 156.0], ["M9", 305.00, 144.0], ["M9", 305.00, 150.0], ["M9", 305.00, 156.0],
    ["M9", 292.50, 194.0], ["M9", 292.50, 200.0], ["M9", 292.50, 206.0], ["M9", 305.00, 194.0], ["M9", 305.00, 200.0], ["M9", 305.00, 206.0],
    ["M9", 292.50, 244.0], ["M9", 292.50, 250.0], ["M9", 292.50, 256.0], ["M9", 305.00, 244.0], ["M9", 305.00, 250.0], ["M9", 305.00, 256.0],
    ["M9", 342.50,  44.0], ["M9", 342.50,  50.0], ["M9", 342.50,  56.0], ["M9", 355.00,  44.0], ["M9", 355.00,  50.0], ["M9", 355.00,  56.0],
    ["M9", 342.50,  94.0], ["M9", 342.50, 100.0], ["M9", 342.50, 106.0], ["M9", 355.00,  94.0], ["M9", 355.00, 100.0], ["M9", 355.00, 106.0],
    ["M9", 342.50, 144.0], ["M9", 342.50, 150.0], ["M9", 342.50, 156.0], ["M9", 355.00, 144.0], ["M9", 355.00, 150.0], ["M9", 355.00, 156.0],
    ["M9", 342.50, 194.0], ["M9", 342.50, 200.0], ["M9", 342.50, 206.0], ["M9", 355.00, 194.0], ["M9", 355.00, 200.0], ["M9", 355.00, 206.0],
    ["M9", 342.50, 244.0], ["M9", 342.50, 250.0], ["M9", 342.50, 256.0], ["M9", 355.00, 244.0], ["M9", 355.00, 250.0], ["M9", 355.00, 256.0],
]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"
