# Detailed placement settings

# Scan: SE on scan_en, one chain per scan_in bit, buffer at each scan_out
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R

# Buffer at every signal port, and the inputs held by case analysis, which buffer_ports passes over
set port_buffer BUFx4_ASAP7_75t_R
set case_analysis_ports {scan_en test_mode}

# Tie cells and their spacing from the load in um
set tie_cells {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}
set tie_separation 2

# Longest wire that one driver may drive, in um: the bus plan's repeater spacing. Run 4's long nets had
# repeaters up to 151.4 um apart.
set max_wire_length 100

# Repair margins in ps, and the utilization that repair may reach
set setup_margin 0
set hold_margin 5
set max_utilization 70
