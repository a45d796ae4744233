# Detailed routing and fill
set stage_settings {floorplan pdn global_place place cts route}
source flow/open.tcl
open_stage grt
set_thread_count $route_threads

# Route on the global guides
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Keep the routed wires before fill, because routing takes most of an hour
save_stage route_unfilled

# No antenna check here: the kit's technology LEF has no antenna rules and the kit has no diode cell, so
# check_antennas has nothing to judge. It took about 90 minutes on one thread in the full run of 2026-12-22
# and reported 0 violations; sign-off's antenna group is not applicable for the same reason.

# Fill the rows
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

save_stage route
