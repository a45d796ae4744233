# Macro input paths at hold and setup
set stage_settings {floorplan pdn global_place place cts route hold}
source flow/open.tcl
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "cts"}]
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$build_dir/macro_pin_paths.rpt"}]
open_stage $stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
if {[$block designIsRouted 0]} {
  error "use the final stage's SPEF for a routed database"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "Timing $stage on [expr {[grt::have_routes] ? "global routes" : "placement estimates"}]"

# Count the macro input pins below the hold margin at FF, by macro master and pin
set report [open $out w]
set counts [dict create]
set pins {}
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} { continue }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= $grt_hold_margin} { continue }
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} bus
    dict incr counts "[get_property $cell ref_name] $bus"
    lappend pins [list $setup $hold [get_full_name $pin]]
  }
}
puts $report "Macro input pins with hold slack below $grt_hold_margin ps at any corner ($stage): [llength $pins]"
dict for {key count} $counts { puts $report [format "  %-40s %5d" $key $count] }

# Report the worst setup pins among them: longest path at SS and shortest at FF side by side
set worst [lrange [lsort -real -index 0 $pins] 0 2]
foreach entry $worst {
  lassign $entry setup hold name
  puts $report "\n== $name: setup $setup ps at SS, hold $hold ps at FF"
  report_checks -path_delay max -corner ss -to [get_pins $name] -fields {cap slew fanout} -digits 1 >> $out.tmp
  report_checks -path_delay min -corner ff -to [get_pins $name] -fields {cap slew fanout} -digits 1 >> $out.tmp
}
close $report
if {[file exists $out.tmp]} {
  exec cat $out.tmp >> $out
  file delete $out.tmp
}
puts [exec cat $out]
