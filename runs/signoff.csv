name,figure,value
ruteng_ra,bench_cycles,7005
ruteng_ra,bench_request_wait_cycles,24
ruteng_ra,bench_rx_cycles_per_line,2
ruteng_ra,bench_snoop_data_cycles,6
ruteng_ra,bench_snoop_dataless_cycles,6
ruteng_ra,bench_tx_cycles_per_line,2
ruteng_ra,cell_area_um2,15577.7
ruteng_ra,core_area_um2,74827.4
ruteng_ra,die_area_um2,76023.9
ruteng_ra,excepted_endpoints,10376
ruteng_ra,exceptions,11
ruteng_ra,hold_slack_ns,0.005122
ruteng_ra,max_delays_ns,52.0626
ruteng_ra,period_ns,1.111
ruteng_ra,power_mw,113.622
ruteng_ra,setup_slack_ns,0.009205
ruteng_ra,synth_cells,81402
ruteng_ra,timed_endpoints,66690
ruteng_ra,wire_length_um,1.2437e+06
