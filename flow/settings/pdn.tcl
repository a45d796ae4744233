# Power grid settings

# Rails on M1 and M2 along the rows
set rail_width 0.018
set rail_pitch 0.54

# M5 straps over cells and macros, one VDD and VSS pair per pitch; a pair is centred in each clock corridor
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4}

# M8 and M9 straps, joined to M5 by via stacks; the M9 straps are the block's supply pins. M8 runs at half
# the M9 pitch for twice the stacks, because the 7-row stacks below left 3.3% of static drop at 20 um.
set strap_m8 {width 1.6 spacing 2.0 pitch 10.0 offset 4.0}
set strap_m9 {width 1.6 spacing 2.0 pitch 20.0 offset 4.0}

# Cut pitches that keep the stacked vias within the via spacing rules
set stack_cut_pitch {0.078 0.078}

# Cut rows of an M5 to M8 stack: with all 20 rows under a 1.6 um M8 strap, the M6 landing pad was 1.536 um
# tall against the deck's 640 nm (M6.W.2, 307 markers on 160 of 800 windows of the full run's GDS); with 7
# rows it is 0.522 um (pdn trial on the full run's floorplan database)
set stack_max_rows 7
set top_cut_pitch {0.114 0.114}
