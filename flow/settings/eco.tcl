# ECO settings

# Repair margins in ps against the extracted wires. On run 5's routed database 60 pins stood below 0 ps of
# hold at FF, 235 below 5 ps and 536 below 10 ps, and sign-off read hold within 0.2 ps of the flow.
set eco_setup_margin 5
set eco_hold_margin 5
# Setup margin of the repairs by swaps and by sizing and buffering. Each ECO round read its repaired paths
# at about +5 ps with the changed nets estimated from placement, and 15 to 30 ps lower once they were
# routed (run 10 to c11: -28.7 ps; c12 and c13: -15.2 ps; record eco-clock), so the repair aims above zero
# by that loss. The delay cells of the hold repair still leave only eco_setup_margin of setup slack.
set eco_setup_repair_margin 25

# Passes of the threshold-voltage repair, each ending on the extracted wires again (flow/eco.tcl)
set eco_vt_passes 4

# Nets with more pins than this keep their wires through the ECO, as the clock nets do
set eco_reroute_pin_limit 200

# Kind of ECO: vt changes threshold voltages only and keeps every wire; metal also buffers the nets over
# the slew limit, puts delay cells in front of the pins below the hold margin, and routes the changed nets
# again by incremental global and detailed routing, with every other net keeping its wires and guides
set eco_mode metal

# Setup repair by sizing and buffering in the metal ECO, after the threshold-voltage swaps (1 on, 0 off).
# Run 9's swaps left setup at SS -93.5 ps on the data-array address pins, which swaps alone can't reach.
set eco_setup_repair 1

# Corners whose slew misses get an SLVT driver and, in the metal ECO, a buffer
set eco_slew_corners {ss ff}

# Buffer for the nets over the slew or capacitance limit
set eco_slew_buffer BUFx6f_ASAP7_75t_L

# A net over a limit with more loads than eco_split_fanout is split into groups of at most
# eco_split_group loads, each behind its own buffer
set eco_split_fanout 32
set eco_split_group 24

# Extra hold margin of the scan-in pins in ps, none on the extracted wires
set eco_scan_in_extra_margin 0

# Route the nets of the router's remaining violations again, after its 64 passes, in a new session (1 on,
# 0 off)
set eco_ripup_session 1

# Clock repair (flow/eco_clock.tcl, 1 on, 0 off): sign-off's clock-pin slew limit at TT and its port-register
# spread as a share of the period; the slew targets at TT in ps by kind of load, with a register's or clock
# gate's clock pin held under the limit with room for the new routes, and a buffer's input repaired only
# where its slew costs more delay than a repeater adds (none for the macros, whose pins have a buffer
# beside them); the repeater; and the widest group of loads (half perimeter in um) that one new cell takes
set eco_clock_repair 1
set clock_slew_limit 60.0
set port_skew_share 0.05
set eco_clock_slew_targets {sink 55.0 buffer 100.0 macro {}}
set eco_clock_buffer BUFx12f_ASAP7_75t_R
set eco_clock_group_span 40.0
