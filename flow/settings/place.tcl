# Detailed placement settings

# Scan: SE on scan_en, one chain per scan_in bit, buffer at each scan_out
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R

# Repair margins in ps, and the utilization that repair may reach
set setup_margin 0
set hold_margin 5
set max_utilization 70
