# Hold repair settings

# Delay cells for the hold misses, shortest first, with their delay in ps at FF (early derate) and at SS
# (late derate), each driving one more delay cell
set delay_cells {
  {HB1xp67_ASAP7_75t_R 18 42}
  {HB2xp67_ASAP7_75t_R 25 60}
  {HB3xp67_ASAP7_75t_R 32 76}
  {HB4xp67_ASAP7_75t_R 40 93}
}

# Longest chain in front of one pin, and the rounds of measuring and adding cells
set max_delay_cells 6
set delay_rounds 3

# Buffer between a delay chain and a macro pin, with its delay in ps at SS driving the wire out of the
# halo. In run 4 an HB3 cell moved out of the halo drove 5.2 fF to a line-buffer macro's wd_in pin with a
# 98.5 ps slew and took 120.7 ps at SS, against the 76 ps that its entry above assumes.
set macro_pin_driver {BUFx4f_ASAP7_75t_R 30}


# Extra hold margin of the scan-in pins over the others, in ps. Shift leaves them the setup room, and in
# run 4 their hold read up to 12 ps worse on the extracted wires than on the global routes.
set scan_in_extra_margin 20
