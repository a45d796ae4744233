# Global routing and repair
set stage_settings {floorplan pdn global_place place cts route}
source flow/open.tcl
open_stage cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Route signals on M2 to M7, the clock on M4 to M7
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Report the slack on the global routes. Timing repair is left to the ECO stage on the routed database,
# because hold repair here on the scan-in paths ran 40 minutes without converging.
estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supplies

# Report timing on the global routes
estimate_parasitics -global_routing
set timing [open $build_dir/grt_timing.rpt w]
puts $timing [format "worst setup slack at ss (ps)  %.1f" [sta::worst_slack -max -corner ss]]
puts $timing [format "worst hold slack at ff (ps)   %.1f" [sta::worst_slack -min -corner ff]]
puts $timing [format "setup TNS at ss (ps)          %.1f" [sta::total_negative_slack -max -corner ss]]
puts $timing [format "hold TNS at ff (ps)           %.1f" [sta::total_negative_slack -min -corner ff]]
close $timing
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $build_dir/grt_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format end >> $build_dir/grt_timing.rpt
report_design_area
puts [exec cat $build_dir/grt_timing.rpt]

save_stage grt
