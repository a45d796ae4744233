# Routing settings

# Share of each layer's tracks held back from global routing
set layer_adjustment 0.25

# Detailed routing threads and passes
set route_threads 12
set route_end_iteration 64

# Fillers, largest first
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
