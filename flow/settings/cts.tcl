# Clock tree settings

# RVT clock buffers, a strong root, and M5 for the clock wires
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_wire_layer M5
set clock_routing_layers M4-M7

# Leaf clusters of the register tree
set sink_cluster_size 24
set sink_cluster_diameter 40

# Longest half perimeter of a leaf net's sinks in um, and rounds of halving the longer ones
set leaf_span_limit 45
set split_rounds 4
# Repair margins in ps after the tree; hold keeps room for the extracted parasitics
set cts_setup_margin 5
set cts_hold_margin 15

# Leaf buffer of each macro's clock pin
set macro_clock_buffer BUFx8_ASAP7_75t_R
set group_clock_buffer BUFx16f_ASAP7_75t_R

# Repeaters between each clock pin and its tree's roots, at most this far apart in um
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_spacing 80

# Clock balancing after the tree: padding buffer, its delay at SS in ps with the late derate, and rounds
set balance_buffer BUFx4f_ASAP7_75t_R
set balance_step 26.0
set balance_rounds 5

