# ECO settings

# Repair margins in ps against the extracted wires, and the setup slack that the general hold repair must leave
set eco_setup_margin 5
set eco_hold_margin 10
set eco_hold_setup_margin 50

# Delay cells for the hold misses, shortest first, with their delay in ps at FF (early derate) and at SS
# (late derate), each driving one more delay cell
set eco_delay_cells {
  {HB1xp67_ASAP7_75t_R 18 42}
  {HB2xp67_ASAP7_75t_R 25 60}
  {HB3xp67_ASAP7_75t_R 32 76}
  {HB4xp67_ASAP7_75t_R 40 93}
}

# Longest chain in front of one pin, and the rounds of measuring and adding cells
set eco_max_delay_cells 6
set eco_delay_rounds 3

# Nets with more pins than this keep their wires through the ECO, as the clock nets do, and no repair
# resizes or moves a cell on them
set eco_reroute_pin_limit 200
