# Routing settings

# Share of each layer's tracks held back from global routing
set layer_adjustment 0.25

# Detailed routing threads and passes
set route_threads 12
set route_end_iteration 64

# Fillers of every threshold voltage, because the rows take the implant of the cells beside them
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
