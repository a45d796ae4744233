# Floorplan settings

# Core outline frozen with the RTL: 1.3:1, long side west to east, 52% of the scan-swapped cells and the macros.
# The outline stays fixed from here on, and cell_area is only reported.
set aspect_ratio 1.3
set utilization 0.52
set core_size {311.742 240.030}
set cell_area measured
set core_margin 1.08

# Zones in um; the quadrants and the PLL gap take their widths from the macros
set west_zone_min 29.0
set pin_channel 11.0
set macro_halo 1.0

# PLL keep-out at the centre of the south edge, its halo, and the clock corridors on both sides
set keepout_size {40.0 30.0}
set keepout_halo 5.0
set clock_corridor 5.0

# Line-buffer bank 0 stands this far above the keep-out halo
set buffer_clearance 2.0

# Payload macro, measured from the west end of the centre channel
set payload_offset 20.0

# Quadrant of each 128-bit part of the line
set part_quadrant {0 NW 1 SW 2 NE 3 SE}

# Pin layers: west and east edges, north and south edges
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Least distance between pins in um, so that each bus spreads along its half of the edge
set pin_min_distance 0.3

# Signal layers
set min_signal_layer M2
set max_signal_layer M7
