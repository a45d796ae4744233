# Detailed routing, antennas and fill
set stage_settings {floorplan pdn global_place place cts route}
source flow/open.tcl
open_stage grt
set_thread_count $route_threads

# Route on the global guides
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Keep the routed wires before fill, because routing takes most of an hour
save_stage route_unfilled

# Check antennas; the kit has no diode cell, so a violation is reported, not repaired
check_antennas -report_file $build_dir/route_antenna.rpt

# Fill the rows
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

save_stage route
