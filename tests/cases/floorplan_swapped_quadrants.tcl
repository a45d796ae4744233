# Settings that put part 0 in the south-west quadrant and part 1 in the north-west one
set part_quadrant {0 SW 1 NW 2 NE 3 SE}
