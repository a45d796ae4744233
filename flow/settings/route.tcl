# Routing settings

# Share of each layer's tracks held back from global routing, and the horizontal layers M4 and M6, which
# hold back less. With the station fences, the pin-spread trial's full global route (f8, commit ba4ca07)
# stopped at 31 overflow after 50 extra iterations, 28 of them on M4 and M6 in one gcell column between the
# pending payload and data-array way 1 (x 64.4 um, y 136 to 149 um), with M7 at 8% and the other layers at
# 26 to 36% use. With M4 and M6 at 0.18 the 5-iteration route of that tree database reads 145 overflow
# against 465; run 5 routed with 0 detailed-route violations at 0.25 on every layer.
set layer_adjustment 0.25
set layer_adjustment_less {M4 0.18 M6 0.18}

# Repair margins in ps on the global routes, and the setup slack that the general hold repair must leave.
# In the release run of 2026-12-23 the worst clk_core setup path lost 48 ps from the global routes to the
# extracted wires, and the worst hold 7 ps.
set grt_setup_margin 30
set grt_hold_margin 10
set grt_hold_setup_margin 50
# Hold margin of the general hold repair after the delay cells. It reroutes the dirty nets after every
# buffer, so it takes only the endpoints below zero: in run 4 it found 608 below 10 ps (worst -18.9 ps,
# TNS -0.17 ns) after the delay cells.
set grt_repair_hold_margin 0

# Slew and capacitance margin of the repair on the global routes, in percent of the limits
set grt_slew_margin 25

# Longest wire in um that the repair on the global routes leaves between two cells. The bus plan spaces
# repeaters at most 100 um apart, and with the placement stage's 100 um here the routed wires of run 10
# came out up to 10.7% longer (14 bus nets of 100.5 to 110.7 um, make bus-plan, record eco-clock).
set grt_max_wire_length 90

# Detailed routing threads and passes
set route_threads 12
set route_end_iteration 64

# Fillers of every threshold voltage, because the rows take the implant of the cells beside them
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Balancing of clk_core on the global routes, at SS without the derates as the clock report times it: the
# latest sink and the width of the window below it in ps, the padding buffer and its delay there, and rounds
set clock_route_latest 530
set clock_route_window 35
set clock_route_buffer BUFx4f_ASAP7_75t_R
set clock_route_step 28
set clock_route_rounds 3

# Write-data pins of the macros, the longest distance of their driver in um (the bus plan allows 15, and
# legalization moves the driver), its distance from the halo in um, and the buffer for a logic driver
set write_data_pins wd_in*
set write_data_reach 12
set write_data_offset 1.0
set write_data_buffer BUFx4f_ASAP7_75t_R
