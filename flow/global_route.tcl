# Global routing and repair, in two sessions (GRT_PART=repair, then GRT_PART=hold)
#
# repair: route, balance clk_core and repair slew and setup on the global routes, put delay cells at the
#   hold misses on placement estimates, and save grt_delay without legalizing.
# hold: legalize the delay cells, route again from scratch, balance clk_core and repair setup again on
#   these routes, repair the remaining hold misses on them, and save grt.
#
# The delay cells go in on placement estimates because each insert_buffer on global-route parasitics
# reroutes the design's dirty nets and checks the whole grid's overflow: in run 4 the first round of
# 3,584 pins had not ended after 25 minutes. Legalizing them in the same session crashed in the global
# router (addDirtyNet on a net it did not know, run 3), so the second session starts without routes.
set stage_settings {floorplan pdn global_place place cts route hold}
source flow/open.tcl
source flow/hold.tcl
source flow/clock_balance.tcl
set part $::env(GRT_PART)
if {$part ni {repair hold}} { error "GRT_PART must be repair or hold, not $part" }
set block [ord::get_db_block]
set ::clock_tree_built 1

# Route signals on M2 to M7 and the clock on M4 to M7, then read the constraints again on the
# global-route parasitics. The port budgets and the reset bound to the outputs take the mean clock
# arrival when they are read, and read without wires the reset bound came out 159 ps short (run 3).
# Clear the cached references, as the tree stage does.
proc route_globally {report} {
  global min_signal_layer max_signal_layer clock_routing_layers layer_adjustment layer_adjustment_less build_dir
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
  foreach {layer adjustment} $layer_adjustment_less { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -congestion_report_file $build_dir/$report -verbose
  estimate_parasitics -global_routing
  unset -nocomplain ::outside
  read_constraints
  estimate_parasitics -global_routing
}

# Legalize what a repair changed and route those nets again
proc reroute_changed {report} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/$report
  estimate_parasitics -global_routing
}

# Balance clk_core on the global routes, timed without the derates as the clock report times it, in
# rounds of incremental routing, then read the constraints again
proc balance_on_routes {label report} {
  global build_dir clock_route_rounds clock_route_latest clock_route_window
  set clock_start [clock seconds]
  unset_timing_derate
  estimate_parasitics -global_routing
  report_clock_spread clk_core "on the ${label}global routes"
  for {set round 1} {$round <= $clock_route_rounds} {incr round} {
    global_route -start_incremental
    set changes [balance_clock_round clk_core $clock_route_latest $clock_route_window]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/$report
    estimate_parasitics -global_routing
    report_clock_spread clk_core "${label}after round $round"
    if {$changes == 0} { break }
  }
  # Estimate on placement once before the global routes again, because only that clears the estimator's
  # list of nets that the balancing changed, on which repair_design stops with EST-0104
  estimate_parasitics -placement
  unset -nocomplain ::outside
  read_constraints
  estimate_parasitics -global_routing
  puts "Clock balancing took [expr {[clock seconds] - $clock_start}] s"
}

if {$part eq "repair"} {
  open_stage cts
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer

  # Bring the write-data drivers into the macros' pin channels
  source flow/write_data.tcl
  detailed_placement
  route_globally grt_congestion.rpt

  # Balance clk_core again on the global routes, timed as the clock report times it. The tree stage
  # balances on placement estimates, on which run 5's register branch, whose BUFx12 and padding buffers
  # drive long wires, was up to 47 ps earlier than on its extracted wires, so that the tree missed its skew
  # and insertion budgets once routed.
  puts "Clock cells swapped to RVT: [clock_cells_to_rvt {clk_core clk_emu clk_cfg}]"
  balance_on_routes "" grt_congestion_clock.rpt

  # Repair slew, capacitance and setup on the global routes. The slew margin covers the extraction:
  # these estimates found 17 slew misses on the release run's database, whose extracted wires had 195 at SS.
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin -max_wire_length $grt_max_wire_length \
    -max_utilization $max_utilization
  reroute_changed grt_congestion_design.rpt
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization

  # Put delay cells at the hold misses, most of them scan-in pins. The HB cells, which the platform bars,
  # are freed here only. repair_timing -hold with BUFx2 alone ran 40 minutes on the scan-in pins without
  # converging. The first round reads its slacks on the global routes and inserts on placement estimates;
  # the later rounds read and insert on placement estimates. In run 4, delay cells chosen wholly on
  # placement estimates left 1,668 endpoints below the 10 ps margin on the global routes (worst -25.0 ps),
  # and repair_timing -hold reroutes the dirty nets after every buffer, too slowly for that many.
  set delay_masters [lmap entry $delay_cells { lindex $entry 0 }]
  unset_dont_use $delay_masters
  set delay_pins [add_delay_cells $grt_hold_margin $grt_setup_margin {
    est::set_parasitics_src placement
    estimate_parasitics -placement
  }]
  set_dont_use $delay_masters
  puts "Delay cells: $delay_counts, [format %.2f $delay_area] um2; pins $delay_pins"
  save_stage grt_delay
} else {
  open_stage grt_delay
  read_constraints
  set_wire_rc -clock -layer $clock_wire_layer
  detailed_placement
  check_placement -verbose
  route_globally grt_congestion_delay.rpt

  # This route lays every net anew, the clock nets too, so the balance struck on the first routes no longer
  # holds: in run 9 setup at SS went from +30.0 ps after the repair on the first routes to -72.6 ps at the
  # end of the stage, and the routed clock lay up to 66 ps later at its late end than where it was balanced.
  # Balance clk_core again on these routes, which the detailed router follows, and repair setup on them
  # with the delay cells held, before the hold repair.
  balance_on_routes "second " grt_congestion_clock2.rpt
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { continue }
    if {[regexp {^HB} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "Delay cells and hold buffers held in the setup repair: [llength $held]"
  repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal -max_utilization $max_utilization
  foreach inst $held { $inst setDoNotTouch 0 }
  reroute_changed grt_congestion_setup.rpt

  # Repair the rest with the general hold repair, with a wide setup margin because its setup check
  # underrates the SS delay of what it adds
  repair_timing -hold -setup_margin $grt_hold_setup_margin -hold_margin $grt_repair_hold_margin \
    -max_utilization $max_utilization
  reroute_changed grt_congestion_timing.rpt
  check_placement -verbose
  global_connect
  check_supplies

  # Report timing on the global routes
  report_stage_timing grt
  report_design_area
  puts [exec cat $build_dir/grt_timing.rpt]
  save_stage grt
}
