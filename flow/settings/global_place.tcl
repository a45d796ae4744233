# Global placement settings

# Taps, as close as the kit's 30 um rule needs with margin
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Target density of the cells in the free area, and whether the placer also spreads cells for routing
set place_density 0.60
set routability_driven 0
