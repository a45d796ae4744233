# Global routing and repair
set stage_settings {floorplan pdn global_place place cts route hold}
source flow/open.tcl
source flow/hold.tcl
open_stage cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Route signals on M2 to M7, the clock on M4 to M7
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# Read the constraints again on the global-route parasitics. The port budgets and the reset bound to the
# outputs take the mean clock arrival when they are read, and read without wires it left the reset bound
# 159 ps short. Clear the cached references, as the tree stage does.
estimate_parasitics -global_routing
unset -nocomplain ::outside
read_constraints
estimate_parasitics -global_routing

# Repair slew, capacitance and setup on the global routes, then route the changed nets again. The slew
# margin covers the extraction: these estimates found 17 slew misses on the release run's database, whose
# extracted wires had 195 at SS.
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization

# Put delay cells at the hold misses first, most of them scan-in pins. The HB cells, which the platform
# bars, are freed here only. repair_timing -hold with BUFx2 alone ran 40 minutes on the scan-in pins
# without converging.
# Keep the global routes as the source of the new nets' parasitics. With placement estimates instead,
# the global router did not know the new nets and crashed in the legalization that follows (addDirtyNet).
set delay_masters [lmap entry $delay_cells { lindex $entry 0 }]
unset_dont_use $delay_masters
set delay_pins [add_delay_cells $grt_hold_margin $grt_setup_margin]
set_dont_use $delay_masters
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_delay.rpt
estimate_parasitics -global_routing
puts "Delay cells: $delay_counts, [format %.2f $delay_area] um2; pins $delay_pins"

# Repair the rest with the general hold repair, with a wide setup margin because its setup check
# underrates the SS delay of what it adds
repair_timing -hold -setup_margin $grt_hold_setup_margin -hold_margin $grt_hold_margin \
  -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supplies

# Report timing on the global routes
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
