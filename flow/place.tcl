# Scan, detailed placement and repair
set stage_settings {floorplan pdn global_place place}
source flow/open.tcl
source flow/scan.tcl
open_stage global_place
set block [ord::get_db_block]

# Swap the flip-flops for scan flip-flops and stitch the chains
proc ports_in_order {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} { lappend found [list $index $bterm] }
  }
  if {![llength $found]} { error "no port $name\[*\]" }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}
set reset_syncs [read_reset_syncs $build_dir/reset_syncs.txt]
set flops [swap_scan_flops $reset_syncs $enable_net $scan_inverter]
stitch_chains $flops [ports_in_order $scan_in_ports] [ports_in_order $scan_out_ports] $scan_buffer \
  $build_dir/scan_chains.rpt
global_connect

# Read the constraints now, so that they name the scan flip-flops
read_constraints
check_constraints

# Buffer the ports, so that repair reaches the nets behind them. buffer_ports passes over inputs under
# case analysis, and scan_en alone drives every SE pin, so those inputs get their buffer by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name $case_analysis_ports {
  set bterm [$block findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$name -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

# Give every tie load a tie cell of its own
foreach {cell port} $tie_cells {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# Legalize
detailed_placement
check_placement -verbose

# Repair slew, capacitance and fanout, then setup at SS and hold at FF. Timing takes the inputs under case
# analysis as constants and leaves their nets out of the repair, so they are released for repair_design.
estimate_parasitics -placement
unset_case_analysis [get_ports $case_analysis_ports]
repair_design -max_wire_length $max_wire_length -max_utilization $max_utilization
set_case_analysis 0 [get_ports $case_analysis_ports]
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing and cells
estimate_parasitics -placement
report_stage_timing place
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -fields {fanout} \
  > $build_dir/place_paths.rpt
puts [exec cat $build_dir/place_timing.rpt]

set counts [dict create all 0 taps 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts all
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set cells [open $build_dir/place_cells.rpt w]
foreach {label key} {instances all taps taps RVT R LVT L SLVT SL} {
  puts $cells [format "%-16s %8d" $label [dict get $counts $key]]
}
puts $cells [format "%-16s %7.1f%%" "SLVT share" [expr {100.0 * [dict get $counts SL] / $logic}]]
close $cells
report_design_area
puts [exec cat $build_dir/place_cells.rpt]

save_stage place

# Draw the layout
write_def $build_dir/place.def
exec $::env(PYTHON_EXE) flow/image.py $build_dir/place.def $build_dir/place.png $tech_lef {*}[stdcell_lefs] {*}[macro_lefs] \
  >& $build_dir/place_image.log
