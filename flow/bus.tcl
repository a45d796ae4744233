# Bus stage: hold the routed database to the bus plan after the last change to its netlist
#
# The write-data step of the global-routing stage puts a driver beside every macro write-data pin, but the
# stages after it add cells on those nets again: the hold repair of the same stage put BUFx2 hold buffers up
# to 18 um from line-buffer write-data pins on run 12, and the ECO buffers and splits nets. The global and
# detailed routers also take one layer range for every signal net, so the link and emulator buses reach M7
# wherever M3 and M5 are full, where the plan keeps them on M1 to M6. This stage acts on every net of the
# design, whatever stage changed it:
# - it runs the write-data step again (flow/write_data.tcl) and legalizes what it added;
# - it removes the wires of every bus net with a wire on a layer that its bus's plan leaves out, and of every
#   net on a cell that it added or moved;
# - it routes those nets globally within the planned layers, with every other net keeping its wires and
#   guides, and saves the result as the ECO's repaired checkpoint in its own folder. The ECO's two routing
#   sessions (flow/eco.tcl with ECO_RESUME) then route them in detail there, fill the rows and report timing
#   on the extracted wires, as after the ECO itself (flow/flow.mk).
set stage_settings {floorplan pdn global_place place cts route hold eco bus_plan}
source flow/open.tcl
source flow/bus_nets.tcl
set work $build_dir/bus
file delete -force $work
file mkdir $work
open_stage eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# Take out the fillers and record where every cell is
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getLocation] }
set net_names [dict create]
foreach net [$block getNets] { dict set net_names [$net getName] 1 }

# Bring the write-data drivers back beside their pins and legalize the new buffers around every other cell,
# which is held in place: legalizing all of them moved 539 cells on run 12's ECO result
source flow/write_data.tcl
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Collect the nets on every added or moved cell
set reroute [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    if {[dict get $placed $name] eq [$inst getLocation]} { continue }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set reroute [$net getName] $net
  }
}
puts "Cells moved by the legalization: $moved"

# Collect the nets of each bus with a wire on a layer that its plan leaves out. The global route below
# takes the lowest top layer of these plans.
set route_top ""
set bus_counts {}
dict for {bus plan} $bus_plan {
  set planned [dict get $plan layers]
  lassign [bus_sources $plan] bus_port_names source_nets unmatched
  if {[llength $unmatched]} { error "bus $bus: [join $unmatched {; }]" }
  unset -nocomplain reach load_kept
  set off_plan 0
  foreach net [bus_nets $source_nets] {
    set stray 0
    foreach layer [dict keys [net_shapes $net]] {
      if {$layer ni $planned} { set stray 1 }
    }
    if {!$stray} { continue }
    incr off_plan
    dict set reroute [$net getName] $net
    set top [lindex $planned end]
    if {$route_top eq "" || [[[$block getTech] findLayer $top] getRoutingLevel] <
        [[[$block getTech] findLayer $route_top] getRoutingLevel]} { set route_top $top }
  }
  lappend bus_counts "bus nets off the plan's layers, $bus" $off_plan
  puts "$bus: $off_plan nets with a wire off [lindex $planned 0]-[lindex $planned end]"
}
if {$route_top eq ""} { set route_top $max_signal_layer }

# Keep the clock nets and the widest nets as the ECO does: this stage must not change them
set reroute_nets {}
set new_nets {}
dict for {name net} $reroute {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_reroute_pin_limit} {
    error "the bus stage changed kept net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[dict exists $net_names $name]} { lappend reroute_nets $name } else { lappend new_nets $name }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Nets to route again: [llength $reroute_nets], new nets: [llength $new_nets], top layer $route_top"

# Route only those nets globally, within the planned layers. Every other net keeps its wires and guides.
# This route sees the blockages but none of the kept wires, so its overflow tells little: on run 12's ECO
# result one gcell edge on M6 stayed over after 50 extra passes, which took 17 minutes. The detailed router
# routes against the real wires, so the route takes 10 passes and goes on with any overflow left.
set clock_bottom [lindex [split $clock_routing_layers -] 0]
set_routing_layers -signal $min_signal_layer-$route_top -clock $clock_bottom-$route_top
set_global_routing_layer_adjustment $min_signal_layer-$route_top $layer_adjustment
foreach {layer adjustment} $layer_adjustment_less { set_global_routing_layer_adjustment $layer $adjustment }
set_nets_to_route [concat $reroute_nets $new_nets]
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $work/bus_congestion.rpt -verbose
set top_level [[[$block getTech] findLayer $route_top] getRoutingLevel]
foreach name [concat $reroute_nets $new_nets] {
  foreach guide [[$block findNet $name] getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      error "net $name has a guide on [[$guide getLayer] getName], above $route_top"
    }
  }
}

# Check that every net keeps or gets guides, and count the nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {![llength [$net getGuides]]} { error "net [$net getName] has no guides after the global route" }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Nets without wires: $unrouted"

# Save the checkpoint and the figures for the ECO's routing sessions
write_db $work/eco_repaired.odb
set eco_notes [concat [list "write-data buffers added" $write_data_added "cells moved by the legalization" $moved] \
  $bus_counts [list "nets routed again" [llength $reroute_nets] "new nets" [llength $new_nets] \
  "top layer of the global route" $route_top "nets without wires before detailed routing" $unrouted]]
set timing_rows {}
set limit_rows {}
set state [open $work/eco_state.tcl w]
puts $state "# Generated by flow/bus.tcl: figures and nets of the bus stage, read by flow/eco.tcl with ECO_RESUME"
foreach variable {timing_rows limit_rows eco_notes reroute_nets new_nets} {
  puts $state [list set $variable [set $variable]]
}
close $state
puts "Saved $work/eco_repaired.odb"
