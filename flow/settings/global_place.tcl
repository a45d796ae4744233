# Global placement settings

# Taps, as close as the kit's 30 um rule needs with margin
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Target density of the cells in the free area, and whether the placer also spreads cells for routing
set place_density 0.60
set routability_driven 0

# Fence the bus stations of the bus plan during global placement
set station_fences 1

# Density of the stations inside their fences, counted at the area of their scan twins
set fence_density 0.60

# Distance of every fence from the edges of its plan region in um. Legalization moves the stations after the
# fences are gone, and the margin keeps that move inside the region.
set fence_margin 2.0

# Fence of each plan region: the region edge it stands against, its centre along that edge in core um
# (pins: the middle of the ports of the buses stationed there), and its depth from the edge in um
set station_fence_shapes {
  link_west_north {west pins 3.0}
  link_west_south {west pins 3.0}
  station_north {south 45.0 2.0}
  station_south {north 45.0 2.0}
  emulator_east_north {east pins 7.0}
  emulator_east_south {east pins 7.0}
}
