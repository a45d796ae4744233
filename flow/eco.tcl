# Timing ECO on the routed database
set stage_settings {floorplan pdn global_place place cts route hold eco}
source flow/open.tcl
source flow/hold.tcl
source flow/eco_clock.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]

# Start from the repaired checkpoint when ECO_RESUME is set, so that a failed route can be run again
# without the repair. ECO_RESUME=unclean starts from the route that ended with violations instead, whose
# access points are kept, and routes the nets of those violations again.
set resuming [info exists ::env(ECO_RESUME)]
set unclean [expr {$resuming && $::env(ECO_RESUME) eq "unclean"}]
if {!$resuming} { file delete -force $build_dir/eco_unclean.odb $build_dir/eco.odb }
if {$unclean && ![file exists $build_dir/eco_unclean.odb]} {
  puts "No unclean route to resume: the first session's route was clean or did not end"
  exit
}
open_stage [expr {$unclean ? "eco_unclean" : ($resuming ? "eco_repaired" : $eco_input)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
foreach {layer adjustment} $layer_adjustment_less { set_global_routing_layer_adjustment $layer $adjustment }
define_process_corner -ext_model_index 0 X

# Extract the input database in a session of its own. extract_parasitics rewrites every wire of the database
# it runs on, and the router then found 4.1 million violations among the wires that the ECO keeps.
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_before.spef
  exit
}

# Read the extracted wires for both corners. A database without detailed routes is estimated from its global
# routes or its placement instead, so that the repair can be tried on it.
proc read_parasitics {tag} {
  global block build_dir platform_dir extracted_spef
  set extracted_spef ""
  if {![$block designIsRouted 0]} {
    puts "No detailed routes: estimating parasitics"
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    return
  }
  if {$tag eq "before"} {
    exec env ECO_EXTRACT=1 openroad -no_init -no_splash -exit flow/eco.tcl >& $build_dir/eco_extract.log
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_$tag.spef
  }
  set extracted_spef $build_dir/eco_$tag.spef
  read_extracted
}

# Annotate every net with the extracted wires again, for both corners, and read the constraints on them.
# The repairs estimate each net of a changed cell from placement, also where the change keeps every wire.
proc read_extracted {} {
  global corners extracted_spef
  if {$extracted_spef eq ""} { return }
  foreach corner $corners {
    read_spef -corner $corner $extracted_spef
  }
  est::set_parasitics_src placement

  # Read the constraints again on the extracted wires. The port budgets and the reset bound to the outputs
  # take the mean clock arrival when they are read, and read before the wires the bound came out tighter:
  # run 9's ECO and final stage read it at -313.8 ps where run 5's sign-off, which reads it on its own
  # extraction, met the same bound that the flow had read at -68.8 ps.
  unset -nocomplain ::outside
  read_constraints
}

# Record setup and hold at each corner, with the misses split into scan-in pins and the rest
proc record_timing {state} {
  global timing_rows corners
  foreach {check path_delay} {setup max hold min} {
    foreach corner $corners {
      set counts [dict create SI 0 other 0]
      set totals [dict create SI 0.0 other 0.0]
      dict for {name entry} [endpoint_slacks $path_delay 0 -corner $corner] {
        lassign $entry slack pin
        if {$slack >= 0} { continue }
        set kind [expr {[is_scan_in $pin] ? "SI" : "other"}]
        dict incr counts $kind
        dict set totals $kind [expr {[dict get $totals $kind] + $slack}]
      }
      set worst [sta::worst_slack -$path_delay -corner $corner]
      set row [format "%-10s %-6s %-6s %10.1f %12.1f %9d %12.1f %9d %12.1f" $state $check $corner $worst \
        [expr {[dict get $totals SI] + [dict get $totals other]}] [dict get $counts SI] [dict get $totals SI] \
        [dict get $counts other] [dict get $totals other]]
      lappend timing_rows $row
      puts $row
    }
  }
}

# Placement state of a cell, to find the cells that the repair changed
proc inst_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Cell name without its threshold voltage. The kit's flavours of a cell share every pin and obstruction
# on the routing layers, so a swap between them needs no new wires.
proc footprint {master_name} {
  global vt_tags
  regsub "_([join $vt_tags |])\$" $master_name {}
}

# Pins of a net by instance and pin name, which a threshold-voltage swap keeps
proc net_signature {net} {
  list [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]] \
    [llength [$net getBTerms]]
}

proc peak_memory_gb {} {
  set status [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $status] line kilobytes
  close $status
  format %.1f [expr {$kilobytes / 1048576.0}]
}

# Note the time of a step and the session's peak memory so far
set step_start [clock seconds]
proc step_done {label} {
  global eco_notes step_start
  set minutes [expr {([clock seconds] - $step_start) / 60.0}]
  lappend eco_notes "$label: time (min), peak memory (GB)" [format "%.1f, %s" $minutes [peak_memory_gb]]
  puts [format "%s done in %.1f min" $label $minutes]
  set step_start [clock seconds]
}

# Write the summary figures, the timing table and the cell counts
proc write_report {} {
  global build_dir timing_rows limit_rows eco_notes
  set report [open $build_dir/eco_timing.rpt w]
  puts $report [format "worst setup slack at ss (ps)  %.1f" [sta::worst_slack -max -corner ss]]
  puts $report [format "worst hold slack at ff (ps)   %.1f" [sta::worst_slack -min -corner ff]]
  puts $report [format "setup TNS at ss (ps)          %.1f" [sta::total_negative_slack -max -corner ss]]
  puts $report [format "hold TNS at ff (ps)           %.1f" [sta::total_negative_slack -min -corner ff]]
  puts $report ""
  puts $report [format "%-10s %-6s %-6s %10s %12s %9s %12s %9s %12s" state check corner "worst (ps)" \
    "TNS (ps)" "SI misses" "SI TNS" "others" "others TNS"]
  foreach row $timing_rows { puts $report $row }
  puts $report ""
  puts $report [format "%-10s %-6s %10s %16s %10s %16s" state corner "slew pins" "over by (ps)" "cap pins" \
    "over by (fF)"]
  foreach row $limit_rows { puts $report $row }
  puts $report ""
  foreach {label value} $eco_notes { puts $report [format "%-48s %s" $label $value] }
  close $report
  puts [exec cat $build_dir/eco_timing.rpt]
}

# Cell of another threshold voltage for a master, or an empty string where the kit has none
proc vt_master {master_name tag} {
  global vt_tags
  if {![regexp "^(.*)_([join $vt_tags |])\$" $master_name -> base]} { return "" }
  set lib_cell [get_lib_cells -quiet */${base}_$tag]
  if {![llength $lib_cell]} { return "" }
  return ${base}_$tag
}

# Pins over a slew or capacitance limit at one corner, each with its slack, read from the checks report
proc limit_violators {check corner} {
  set pins {}
  # Capture the report here: with_output_to_variable runs its body in its own scope, which has no corner,
  # and swallows the error, so run 5's ECO read no slew miss at all
  sta::redirect_string_begin
  set failed [catch {report_check_types -$check -violators -no_line_splits -scenes $corner} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "$check check at $corner failed: $message" }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      dict set pins $pin $slack
    } elseif {[string match "*VIOLATED*" $line]} {
      error "unparsed $check check line: $line"
    }
  }
  return $pins
}

proc slew_violators {corner} {
  dict keys [limit_violators max_slew $corner]
}

# Record the pins over the slew and capacitance limits at each corner, with the worst value over the limit
proc record_limits {state} {
  global corners limit_rows
  foreach corner $corners {
    set row [format "%-10s %-6s" $state $corner]
    foreach check {max_slew max_capacitance} {
      set slacks [dict values [limit_violators $check $corner]]
      set worst [expr {[llength $slacks] ? -[tcl::mathfunc::min {*}$slacks] : 0.0}]
      append row [format " %10d %16.1f" [llength $slacks] $worst]
    }
    lappend limit_rows $row
    puts $row
  }
}

proc swap_vt {inst tag} {
  global vt_changes
  set master [[$inst getMaster] getName]
  set faster [vt_master $master $tag]
  if {$faster eq "" || $faster eq $master} { return 0 }
  if {![dict exists $vt_changes [$inst getName]]} { dict set vt_changes [$inst getName] $master }
  replace_cell [$inst getName] $faster
  return 1
}

# Hide the routes from the repairs, so that they estimate a changed net from placement and not from the
# guides (RSZ-0074 on a resized pin outside them). The unchanged nets keep their extracted parasitics.
proc hide_routes {} {
  rename ::design_is_routed ::design_is_routed_by_wires
  proc ::design_is_routed {args} { return 0 }
}

proc show_routes {} {
  rename ::design_is_routed {}
  rename ::design_is_routed_by_wires ::design_is_routed
}

# Change threshold voltages only: setup repair by swaps, then an SLVT driver for every data pin over the
# slew limit, except on hold paths that the swaps took below zero
proc swap_threshold_voltages {} {
  global block corners eco_notes eco_setup_repair_margin eco_slew_corners eco_vt_passes vt_changes
  set vt_changes [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  # Repair setup by threshold-voltage swaps alone, in passes. The repair estimates every net of a swapped cell
  # from placement, although a swap keeps its wires: on run 11's first round its swaps read -99.9 to +25.2 ps
  # that way and -82.4 ps once extracted. So each pass ends by reading the extracted wires again, and the
  # next pass swaps against them, until a pass reaches the margin on them, swaps nothing, or the passes end.
  for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
    set before_pass [dict create]
    foreach inst [$block getInsts] { dict set before_pass [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_repair_margin -skip_pin_swap -skip_gate_cloning \
      -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
    set estimated [sta::worst_slack -max -corner ss]
    read_extracted
    set swapped 0
    foreach inst [$block getInsts] {
      if {[dict get $before_pass [$inst getName]] ne [[$inst getMaster] getName]} { incr swapped }
    }
    set extracted [sta::worst_slack -max -corner ss]
    lappend eco_notes "swap pass $pass: cells changed, worst setup at ss estimated, extracted (ps)" \
      [format "%d, %.1f, %.1f" $swapped $estimated $extracted]
    puts [format "swap pass %d: %d cells changed, worst setup at ss %.1f ps estimated, %.1f ps extracted" \
      $pass $swapped $estimated $extracted]
    if {$swapped == 0 || $extracted >= $eco_setup_repair_margin} { break }
  }

  # Undo any other resize, which the repair still makes in its last steps
  set resized 0
  foreach inst [$block getInsts] {
    set before [dict get $masters [$inst getName]]
    set now [[$inst getMaster] getName]
    if {[footprint $before] ne [footprint $now]} {
      replace_cell [$inst getName] $before
      incr resized
    } elseif {$before ne $now && ![dict exists $vt_changes [$inst getName]]} {
      dict set vt_changes [$inst getName] $before
    }
  }
  lappend eco_notes "resizes by the repair undone" $resized
  record_timing vt_setup

  # Swap the driver of every data pin over the slew limit to SLVT. Clock buffers stay RVT.
  set slew_swaps 0
  foreach corner $eco_slew_corners {
    foreach pin_name [slew_violators $corner] {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} { continue }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL"} { continue }
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
        incr slew_swaps [swap_vt $inst SL]
      }
    }
  }
  lappend eco_notes "drivers swapped to SLVT for slew" $slew_swaps
  read_extracted

  # Undo the swaps on every hold path that the swaps took below zero
  set undone 0
  foreach corner $corners {
    dict for {name entry} [endpoint_slacks min 0 -corner $corner] {
      lassign $entry slack pin path_pins
      foreach path_pin $path_pins {
        set iterm [sta::sta_to_db_pin $path_pin]
        if {$iterm eq "NULL"} { continue }
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $vt_changes $inst_name]} { continue }
        replace_cell $inst_name [dict get $vt_changes $inst_name]
        dict unset vt_changes $inst_name
        incr undone
      }
    }
  }
  lappend eco_notes "swaps undone on hold paths" $undone

  set counts [dict create]
  dict for {name master} $vt_changes {
    set now [[[$block findInst $name] getMaster] getName]
    dict incr counts "[lindex [split $master _] end] to [lindex [split $now _] end]"
  }
  dict for {change count} $counts { lappend eco_notes "threshold-voltage swaps $change" $count }
  lappend eco_notes "threshold-voltage swaps" [dict size $vt_changes]
}

# Time the clock network at TT in a session of its own, read what it found, and note the loads over the
# clock-pin slew limit by kind and the spread of clk_core's port registers
proc clock_at_tt {database spef tag} {
  global build_dir eco_notes clock_slew_limit
  set out $build_dir/eco_clock_$tag.tcl
  file delete $out
  exec env ECO_CLOCK_OUT=$out ECO_CLOCK_DB=$database ECO_CLOCK_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/eco_clock.tcl >& $build_dir/eco_clock_$tag.log
  if {![file exists $out]} { error "the clock session at TT wrote no $out, see $build_dir/eco_clock_$tag.log" }
  source $out
  lappend eco_notes "clock loads over $clock_slew_limit ps at TT, $tag (sinks, buffers, macros)" \
    [join [lmap kind {sink buffer macro} { dict get $tt_over_limit $kind }] ", "]
  lappend eco_notes "worst clock slew at TT, $tag (sinks, buffers, macros; ps)" \
    [join [lmap kind {sink buffer macro} { dict get $tt_worst_slew $kind }] ", "]
  lassign [dict get $tt_port_skew clk_core] count mean worst deviation limit over
  lappend eco_notes "clk_core port registers at TT, $tag" [format "%d, mean %.1f ps, worst %s %.1f ps off, %d over %.2f ps" \
    $count $mean $worst $deviation $over $limit]

  # Repair only a clock network that misses a limit, and then everything over the targets. A second round
  # on c11's result, with no sink over the limit, moved six clock nets for sinks between 55 and 57 ps and
  # buffer inputs over 100 ps, and hold at FF fell from -7.4 to -10.5 ps (record eco-clock).
  set port_over 0
  dict for {clock figures} $tt_port_skew { incr port_over [lindex $figures end] }
  if {[dict get $tt_over_limit sink] == 0 && $port_over == 0} {
    lappend eco_notes "clock repair, $tag" "none needed: no sink over the slew limit, no port register over its spread"
    return {}
  }
  return $tt_loads_over_target
}

# Report timing and limits on the extracted wires after the change. Remove the checkpoint again if this
# fails, so that make runs the stage again.
proc report_after {} {
  global build_dir eco_notes eco_clock_repair
  if {[catch {
    read_parasitics after
    record_timing after
    record_limits after
    if {$eco_clock_repair} { clock_at_tt $build_dir/eco.odb $build_dir/eco_after.spef after }
    report_design_area
    lappend eco_notes "peak memory of the session (GB)" [peak_memory_gb]
    write_report
  } message]} {
    file delete $build_dir/eco.odb
    error "reporting after the ECO failed: $message"
  }
}

proc eco_vt {} {
  global block
  set placed [dict create]
  foreach inst [$block getInsts] { dict set placed [$inst getName] [inst_state $inst] }
  hide_routes
  swap_threshold_voltages

  # Stop on any change beyond a threshold-voltage swap, since no router runs
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { error "the ECO added $name, which would need routing" }
    set before [dict get $placed $name]
    set after [inst_state $inst]
    if {[lrange $before 1 end] ne [lrange $after 1 end] || [footprint [lindex $before 0]] ne [footprint [lindex $after 0]]} {
      error "the ECO moved or resized $name, which would need routing"
    }
  }
  if {[llength [$block getInsts]] != [dict size $placed]} { error "the ECO removed cells" }
  show_routes
  if {![design_is_routed -verbose]} { error "the database has nets without routes" }
  save_stage eco
  report_after
}

if {$resuming} {
  source $build_dir/eco_state.tcl
  puts "Resuming from [expr {$unclean ? "eco_unclean" : "eco_repaired"}].odb: [llength $reroute_nets] nets to route again"
} else {
  # Report timing before the change
  set timing_rows {}
  set limit_rows {}
  set eco_notes {}
  read_parasitics before
  puts [format "%-10s %-6s %-6s %10s %12s %9s %12s %9s %12s" state check corner "worst (ps)" \
    "TNS (ps)" "SI misses" "SI TNS" "others" "others TNS"]
  record_timing before
  record_limits before
  report_design_area
  step_done "extraction and timing before"
  set clock_misses {}
  if {$eco_clock_repair} {
    set clock_misses [clock_at_tt $build_dir/$eco_input.odb $build_dir/eco_before.spef before]
    step_done "clock network at TT"
  }

  # A database with nothing to repair, as a later round may find, is saved as it is
  set misses [llength $clock_misses]
  foreach corner $corners {
    foreach path_delay {max min} {
      if {[sta::worst_slack -$path_delay -corner $corner] < 0} { incr misses }
    }
  }
  foreach corner $eco_slew_corners {
    foreach check {max_slew max_capacitance} {
      incr misses [dict size [limit_violators $check $corner]]
    }
  }
  if {$misses == 0} {
    puts "Nothing to repair: $eco_input.odb is saved as eco.odb"
    lappend eco_notes "nothing to repair" "$eco_input.odb saved as it is"
    file copy -force $build_dir/$eco_input.odb $build_dir/eco.odb
    write_report
    exit
  }

  # Threshold-voltage ECO: change only the cells' threshold voltage, whose flavours share every pin and
  # obstruction, so the routed wires stay as they are and no router runs
  if {$eco_mode eq "vt"} {
    eco_vt
    exit
  }
  if {$eco_mode ne "metal"} { error "unknown eco_mode $eco_mode" }

  # Take out the fillers and record every cell and net
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] { dict set placed [$inst getName] [inst_state $inst] }
  set net_pins [dict create]
  foreach net [$block getNets] { dict set net_pins [$net getName] [net_signature $net] }

  # Swap threshold voltages first, which costs no routing
  hide_routes
  swap_threshold_voltages
  record_timing vt
  record_limits vt
  step_done "threshold-voltage swaps"

  # Start the incremental global route only after the swaps. Its callbacks mark every net on a swapped
  # or moved cell, and it removes the wires of each marked net at its end, which a swap does not need.
  global_route -start_incremental
  step_done "incremental global route start"

  # Repeat the clock nets whose loads are over the slew target at TT, ahead of the data repairs, which then
  # see the new clock arrivals. The new nets are clock nets, which the repairs keep.
  set clock_changed {}
  set eco_clock_repeaters 0
  set eco_clock_copies 0
  if {$eco_clock_repair} {
    set clock_changed [repair_clock_slew [lmap miss $clock_misses { lindex $miss 0 }]]
    foreach net [$block getNets] {
      if {[string match eco_clock_net* [$net getName]]} { $net setSigType CLOCK }
    }
    lappend eco_notes "clock nets changed" [llength $clock_changed]
    lappend eco_notes "clock repeaters" $eco_clock_repeaters
    lappend eco_notes "copies of clock buffers" $eco_clock_copies
    record_timing clock
    step_done "clock repeaters"
  }

  # Keep the clock nets and the widest nets as they are. Routing scan_en (14,979 pins) again ended the
  # router on a pin without access point.
  set kept_nets {}
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net isSpecial] || [$net isDoNotTouch]} { continue }
    if {[$net getSigType] ne "CLOCK" && $pins <= $eco_reroute_pin_limit} { continue }
    lappend kept_nets $net
  }
  foreach net $kept_nets { $net setDoNotTouch 1 }
  puts "Kept nets: [llength $kept_nets]"
  lappend eco_notes "nets kept out of the repair" [llength $kept_nets]

  # Repair the setup misses that the swaps left by sizing and buffering, with every cell on a kept net held,
  # since a resized flop would change its clock net. Buffers are not removed, so the delay cells of the
  # global-route stage stay. The changed nets are estimated from placement.
  if {$eco_setup_repair} {
    set kept_cells [dict create]
    foreach net $kept_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} { dict set kept_cells [$inst getName] $inst }
      }
    }
    set kept_cells [dict values $kept_cells]
    foreach inst $kept_cells { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin $eco_setup_repair_margin -skip_buffer_removal -max_utilization $max_utilization
    foreach inst $kept_cells { $inst setDoNotTouch 0 }
    lappend eco_notes "cells held in the setup repair" [llength $kept_cells]
    record_timing setup
    step_done "setup repair"
  }

  # Find the pins over the slew or capacitance limit at the slew corners, by net
  set limit_pins [dict create]
  set kept_misses 0
  foreach corner $eco_slew_corners {
    foreach check {max_slew max_capacitance} {
      foreach pin_name [dict keys [limit_violators $check $corner]] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
        if {[$net isDoNotTouch]} {
          puts "$pin_name misses $check at $corner on kept net [$net getName]"
          incr kept_misses
          continue
        }
        if {![dict exists $limit_pins [$net getName]] || $pin_name ni [dict get $limit_pins [$net getName]]} {
          dict lappend limit_pins [$net getName] $pin_name
        }
      }
    }
  }
  lappend eco_notes "nets over a limit" [dict size $limit_pins]
  lappend eco_notes "pins over a limit on kept nets" $kept_misses

  # Buffer each of these nets. Where the driver's own pin is over the limit, the driver is too weak for the
  # wire: a buffer beside it takes every load. Otherwise the routed wire to the far loads is too long, and a
  # buffer at their centre takes the loads over the limit. repair_design did neither here: it estimates
  # the net from placement, which misses the detours of the routed wire, and on run 5's database left 30 of
  # 71 misses at FF as they were.
  set slew_buffers 0
  set split_nets 0
  dict for {net_name pin_names} $limit_pins {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "net $net_name over a limit has [llength $driver] drivers" }
    set driver_name [get_full_name $driver]
    if {$driver_name in $pin_names} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      insert_buffer -net $net_name -buffer_cell $eco_slew_buffer -location $location -buffer_name eco_slew \
        -net_name eco_slew_net
    } elseif {[llength [get_pins -of_objects $net -filter "direction==input"]] > $eco_split_fanout} {
      # A net with more loads than the limit is split: its loads, sorted along their wider spread, go
      # to groups of at most eco_split_group, each behind a buffer at the group's centre. One buffer
      # among the loads over the limit left the rest of run 11's 101-load net16539 slower once the
      # router routed the net again (record repairs).
      set points {}
      foreach load [get_pins -of_objects $net -filter "direction==input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        lappend points [list [get_full_name $load] $x $y]
      }
      set xs [lmap point $points { lindex $point 1 }]
      set ys [lmap point $points { lindex $point 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set points [lsort -real -index $axis $points]
      set groups [expr {([llength $points] + $eco_split_group - 1) / $eco_split_group}]
      set size [expr {([llength $points] + $groups - 1) / $groups}]
      for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
          set sum_x [expr {$sum_x + [lindex $point 1]}]
          set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        set location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]]
        insert_buffer -load_pins [lmap point $group { lindex $point 0 }] -buffer_cell $eco_slew_buffer \
          -location $location -buffer_name eco_split -net_name eco_split_net
        incr slew_buffers
      }
      incr split_nets
      continue
    } else {
      set loads [lsearch -all -inline -not -exact $pin_names $driver_name]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
      insert_buffer -load_pins $loads -buffer_cell $eco_slew_buffer -location $location -buffer_name eco_slew \
        -net_name eco_slew_net
    }
    incr slew_buffers
  }
  lappend eco_notes "buffers for slew and capacitance" $slew_buffers
  lappend eco_notes "nets split by groups of loads" $split_nets
  record_limits buffered
  step_done "slew repair"

  # Put delay cells in front of the pins below the hold margin. The extracted wires leave no reason for the
  # scan-in pins' wider margin of the global-route stage.
  set scan_in_extra_margin $eco_scan_in_extra_margin

  # Free the HB delay cells in this stage only. The platform bars every *xp* cell, but HB4xp67 gives about
  # twice the hold delay of BUFx2 for its area.
  set delay_masters [lmap entry $delay_cells { lindex $entry 0 }]
  unset_dont_use $delay_masters
  set pins [add_delay_cells $eco_hold_margin $eco_setup_margin]
  set_dont_use $delay_masters
  foreach {label key} {"SI pins below hold margin" found_SI "other pins below hold margin" found_other \
                       "SI pins left without delay cells" left_SI "other pins left without delay cells" left_other} {
    lappend eco_notes $label [dict get $pins $key]
  }
  dict for {cell count} $delay_counts { lappend eco_notes "delay cells $cell" $count }
  lappend eco_notes "delay cell area (um2)" [format %.2f $delay_area]
  step_done "delay cells"

  # Legalize the new and resized cells only: lock every other cell, a threshold-voltage swap included,
  # and set it PLACED again after
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} { continue }
    set before [dict get $placed $name]
    set now [inst_state $inst]
    if {[lrange $before 1 end] eq [lrange $now 1 end] && [footprint [lindex $before 0]] eq [footprint [lindex $now 0]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  show_routes
  foreach net $kept_nets { $net setDoNotTouch 0 }

  # Count the cells that the repair added, removed, resized, swapped to another threshold voltage or moved.
  # Only the added, resized and moved ones change the wires.
  set changed [dict create]
  set added_area 0.0
  set vt_swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set changed $name added
      set added_area [expr {$added_area + [cell_area [$inst getMaster]]}]
      continue
    }
    lassign [dict get $placed $name] master
    set state [inst_state $inst]
    if {[lrange [dict get $placed $name] 1 end] ne [lrange $state 1 end]} {
      dict set changed $name moved
    } elseif {[footprint $master] ne [footprint [lindex $state 0]]} {
      dict set changed $name resized
    } elseif {$master ne [lindex $state 0]} {
      incr vt_swaps
    }
  }
  set removed_area 0.0
  set removed 0
  dict for {name state} $placed {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      set removed_area [expr {$removed_area + [cell_area [[ord::get_db] findMaster [lindex $state 0]]]}]
    }
  }
  foreach kind {added resized moved} {
    lappend eco_notes "cells $kind" [llength [lsearch -all [dict values $changed] $kind]]
  }
  lappend eco_notes "cells swapped to another threshold voltage" $vt_swaps
  lappend eco_notes "cells removed" $removed
  lappend eco_notes "cell area added, net (um2)" [format %.2f [expr {$added_area - $removed_area}]]
  report_design_area

  # Report timing after the repair, on the extracted wires of the unchanged nets and estimates of the rest
  record_timing repaired
  record_limits repaired
  if {[info exists ::env(ECO_REPAIR_ONLY)]} {
    write_report
    save_stage eco_repair
    exit
  }

  # Find the nets whose pins changed or moved, and the new nets
  set reroute_nets {}
  set new_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {![dict exists $net_pins $name]} {
      lappend new_nets $name
      continue
    }
    if {[$net getWire] eq "NULL"} { continue }
    set touched [expr {[dict get $net_pins $name] ne [net_signature $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} { break }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {!$touched} { continue }
    if {$name ni $clock_changed && ([$net getSigType] eq "CLOCK" || \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_reroute_pin_limit)} {
      error "the ECO changed kept net $name"
    }
    lappend reroute_nets $name
  }
  puts "Nets to route again: [llength $reroute_nets], new nets: [llength $new_nets]"
  lappend eco_notes "nets routed again" [llength $reroute_nets]
  lappend eco_notes "new nets" [llength $new_nets]

  # Route the changed and new nets globally around the kept wires. The global router removes the wire of
  # every net that it marked, together with the wire's usage, and writes guides only for the nets that it
  # routed, so every other net keeps the guides of the route stage.
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt -verbose

  # Remove any wire left on a net whose pins changed or moved
  set left_wires 0
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr left_wires
    }
  }
  lappend eco_notes "changed nets whose wires the global router left" $left_wires
  step_done "incremental global route"

  # Check that every net keeps or gets guides, so that the detailed router can rip up any of them, and
  # count the nets without wires
  set unrouted 0
  set unrouted_clocks 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {![llength [$net getGuides]]} { error "net [$net getName] has no guides after the incremental global route" }
    if {[$net getWire] ne "NULL"} { continue }
    incr unrouted
    if {[$net getSigType] eq "CLOCK"} { incr unrouted_clocks }
  }
  puts "Nets without wires: $unrouted, $unrouted_clocks of them clock nets"
  lappend eco_notes "nets without wires before detailed routing" $unrouted
  lappend eco_notes "clock nets without wires before detailed routing" $unrouted_clocks

  # Save the repaired database and the figures so far, for a route that is run again with ECO_RESUME
  save_stage eco_repaired
  set state [open $build_dir/eco_state.tcl w]
  puts $state "# Generated by flow/eco.tcl: figures and nets of the repair, read with ECO_RESUME"
  foreach variable {timing_rows limit_rows eco_notes reroute_nets new_nets} {
    puts $state [list set $variable [set $variable]]
  }
  close $state
}

# Find the pins' access points once, so that a route run again after DRT-1231 skips this step
set_thread_count $route_threads
if {!$unclean} {
  pin_access -verbose 1
  step_done "pin access"

  # Remove the wires of every net with a cell pin that has no preferred access point now. On a net that
  # keeps its wires, such a pin stops the router (DRT-1231), while a net without wires is routed to it.
  set blocked_nets 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
      if {[llength [$iterm getPrefAccessPoints]]} { continue }
      puts "Pin [$iterm getName] has no preferred access point: routing [$net getName] again"
      odb::dbWire_destroy [$net getWire]
      incr blocked_nets
    }
  }
  lappend eco_notes "kept nets routed again for a pin without access point" $blocked_nets
}

# Remove the wires of each net with a pin that a route log names without access point (DRT-1231). A net
# without wires is routed again as it is, since the same pin passed in a later attempt of the first trial.
proc clear_blocked_nets {route_log} {
  global block
  set file [open $route_log]
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  foreach {line pin_name} $blocked {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin_name, which has no net" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "Pin $pin_name has no access point: routing [$net getName] again"
  }
  expr {[llength $blocked] / 2}
}

# Count the router's violations in its report
proc drc_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Remove the wires of every signal net named in the router's violations, on both sides of each. The router
# then routes them again together in its first passes. Once it stalls, as it did at 1,057 violations from
# its fourth pass to its 64th on run 5's database, it never rips up these nets by itself.
proc clear_violation_nets {report} {
  global block
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set cleared 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "Nets in violations routed again: $cleared"
  return $cleared
}

# Take the nets of the earlier route's DRT-1231 pins along when resuming, and from an unclean route the
# nets of its violations
if {$resuming} {
  set pins 0
  foreach route_log [lsort [glob -nocomplain $build_dir/eco_route_*.log]] { incr pins [clear_blocked_nets $route_log] }
  lappend eco_notes "pins without access point in the earlier route" $pins
}
if {$unclean} {
  lappend eco_notes "nets in the earlier route's violations routed again" [clear_violation_nets $build_dir/eco_drc.rpt]
}

# Route the nets without wires on their guides, with the route stage's settings. The router leaves the kept
# wires alone in its first three passes. A pin that loses its access point during routing (DRT-1231) gets
# its net's wires removed and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build_dir/eco_route_[expr {$unclean ? "unclean_" : ""}]$attempt.log
  set command [list detailed_route -no_pin_access -output_drc $build_dir/eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1]
  set failed [catch {tee -file $route_log $command} message]
  set log [open $route_log]
  set passes [regexp -all -inline {Number of violations = (\d+)} [read $log]]
  close $log
  lappend eco_notes "router violations per pass, [expr {$unclean ? "session 2, " : ""}]attempt $attempt" \
    [join [lmap {line count} $passes { set count }] " "]
  if {!$failed} { break }
  set pins [clear_blocked_nets $route_log]
  if {$attempt == 5 || $pins == 0} { error "detailed_route failed: $message" }
  lappend eco_notes "pins without access point, attempt $attempt" $pins
}
set_thread_count $threads
step_done "detailed route"
set violations [drc_violations $build_dir/eco_drc.rpt]
lappend eco_notes "router violations" $violations

# Route the nets of any violations left again in a session of its own, which make starts after this one. In the same session the router
# stalled: on run 9's database 1,482 violations fell to 378 by pass 6 and stayed there to pass 64, and
# routing the 237 nets named in them again ended at the same 378. A new session on the saved database,
# with the same nets' wires removed, was clean after 6 passes, as it was on run 5's database (record
# eco-metal2).
if {$violations > 0} {
  save_stage eco_unclean
  if {$unclean || !$eco_ripup_session} {
    error "detailed routing left $violations violations, see $build_dir/eco_drc.rpt"
  }
  set state [open $build_dir/eco_state.tcl w]
  puts $state "# Generated by flow/eco.tcl: figures and nets of the repair, read with ECO_RESUME"
  foreach variable {timing_rows limit_rows eco_notes reroute_nets new_nets} {
    puts $state [list set $variable [set $variable]]
  }
  close $state
  puts "Left $violations violations: the next session (ECO_RESUME=unclean) routes their nets again"
  exit
}

# No antenna check here, as in the route stage: the kit's technology LEF has no antenna rules and the kit has
# no diode cell.

# Fill the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# Save the routed database before the extraction rewrites its wires
if {![design_is_routed -verbose]} { error "the ECO left nets without routes" }
save_stage eco
step_done "fill and checks"
report_after
