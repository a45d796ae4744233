# ECO settings

# Repair margins in ps against the extracted wires, and the setup slack that the general hold repair must leave
set eco_setup_margin 5
set eco_hold_margin 10
set eco_hold_setup_margin 50

# Nets with more pins than this keep their wires through the ECO, as the clock nets do, and no repair
# resizes or moves a cell on them
set eco_reroute_pin_limit 200

# Kind of ECO: vt changes threshold voltages only and keeps every wire; full also adds and moves cells and
# routes their nets again
set eco_mode vt

# Corners whose slew misses get an SLVT driver
set eco_slew_corners {ss ff}
