# Bus plan check
set stage_settings {floorplan bus_plan}
source flow/open.tcl
source flow/bus_nets.tcl
set_thread_count $bus_threads

# Take the database, the stage and the parasitics from the environment
set database [expr {[info exists ::env(BUS_ODB)] ? $::env(BUS_ODB) : "build/flow/final.odb"}]
set stage [expr {[info exists ::env(BUS_STAGE)] ? $::env(BUS_STAGE) : "routed"}]
set spef [expr {[info exists ::env(BUS_SPEF)] ? $::env(BUS_SPEF) : ""}]
set work_dir [expr {[info exists ::env(BUS_BUILD)] ? $::env(BUS_BUILD) : "build/busplan"}]
file mkdir $work_dir
set problems {}
if {$stage ni {placed routed}} {
  puts "FAIL  BUS_STAGE is '$stage', not placed or routed"
  puts "BUS PLAN FAIL"
  exit 1
}
if {![file exists $database] || ($spef ne "" && ![file exists $spef])} {
  puts "FAIL  missing input: $database $spef"
  puts "BUS PLAN FAIL"
  exit 1
}

# Record a failure that stops a check from running
proc cannot_run {message} {
  global problems
  lappend problems $message
  puts "FAIL  $message"
}

# Return the placed point of a pin, or of a port's shape
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] placed x y
  if {!$placed} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the longest driver-to-load distance of a net in um, and whether it touches a macro pin
proc net_span {net} {
  global load_kept dbu
  set driver ""
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne ""} {
    lassign [pin_point $driver] driver_x driver_y
    if {[[[$driver getInst] getMaster] isBlock]} { set macro 1 }
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lassign [port_point $bterm] driver_x driver_y; set driver $bterm }
    }
  }
  if {$driver eq ""} { return [list -1 0] }
  set longest 0.0
  foreach {kind load} [concat {*}$load_kept([$net getId])] {
    if {$kind eq "pin"} {
      lassign [pin_point $load] x y
      if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
    } else {
      lassign [port_point $load] x y
    }
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance > $longest} { set longest $distance }
  }
  return [list $longest $macro]
}

# Return the worst setup slack in ps at SS over the paths named by the options, or "" if none is timed.
# Scan paths leave the bus, so paths ending at a scan input or a scan output port are passed over.
proc worst_setup_slack {args} {
  foreach path_end [find_timing_paths -path_delay max -corner ss {*}$args -group_path_count 50 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [$path_end pin]]
    if {[string match */SI $end] || [string match scan_out* $end]} continue
    return [sta::time_sta_ui [$path_end slack]]
  }
  return ""
}

# Read the database under check
puts "Bus plan check of $database ($stage)"
read_kit
read_libraries
read_db $database
setup_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Hold the outline to the one the regions are drawn for
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
lassign $bus_core_size planned_width planned_height
if {abs($core_width - $planned_width) > 0.01 || abs($core_height - $planned_height) > 0.01} {
  cannot_run [format "outline: core %.3f x %.3f um, the regions are drawn for %.3f x %.3f um" \
    $core_width $core_height $planned_width $planned_height]
}

# Find what the database holds: detailed wires, global-route guides, a clock tree
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getGuides]]} { incr guided }
  if {$wired && $guided} break
}
set clock_net [[$block findBTerm clk_core] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set ::clock_tree_built 0 }
}
puts "Clock tree: [expr {$::clock_tree_built ? "built, clocks propagated" : "not built, ideal clocks"}]"

# Read the functional constraints. The clocks are asynchronous, so the timer's note that two of them share
# no common period is expected.
suppress_message STA 1010
read_constraints

# Annotate the parasitics: the given SPEF, an extraction of the detailed wires, or an estimate
if {$spef ne ""} {
  puts "Parasitics: $spef"
  read_spef -corner ss $spef
} elseif {$wired} {
  puts "Parasitics: extracted from the detailed wires"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/[file rootname [file tail $database]].spef
  read_spef -corner ss $work_dir/[file rootname [file tail $database]].spef
} elseif {$guided} {
  puts "Parasitics: estimated on the global routes"
  estimate_parasitics -global_routing
} else {
  puts "Parasitics: estimated on the placement"
  estimate_parasitics -placement
}

# Decide where the layers come from
if {$stage eq "placed"} {
  set layer_source ""
  puts "Layers: not checked, because BUS_STAGE=placed"
} elseif {$wired} {
  set layer_source "detailed wires"
} elseif {$guided} {
  set layer_source "global-route guides"
} else {
  set layer_source ""
  cannot_run "layers: $database holds no routing; give BUS_STAGE=placed to check a placed database without them"
}
if {$layer_source ne ""} { puts "Layers: from the $layer_source" }

# Check each bus
set rows {}
dict for {bus plan} $bus_plan {
  puts "-- $bus"
  set verdict PASS

  # Find the bus's ports, source nets and nets
  lassign [bus_sources $plan] bus_port_names source_nets unmatched
  foreach note $unmatched {
    cannot_run "$bus: $note"
    set verdict FAIL
  }
  array unset reach
  array unset load_kept
  set nets [bus_nets $source_nets]
  puts "   [llength $nets] nets"
  if {![llength $nets]} {
    cannot_run "$bus: no net found"
    set verdict FAIL
  }

  # Check the stations against their regions
  set station_count 0
  set misplaced {}
  foreach station [dict get $plan stations] {
    lassign $station pattern region first_bit last_bit
    lassign [dict get $bus_regions $region] x1 y1 x2 y2
    set matched 0
    foreach inst [instances_like [list $pattern]] {
      if {$first_bit ne ""} {
        regexp {\[(\d+)\][^\[]*$} [plain_name $inst] -> bit
        if {$bit < $first_bit || $bit > $last_bit} continue
      }
      incr matched
      set box [$inst getBBox]
      set left [expr {double([$box xMin] - $core_x) / $dbu}]
      set bottom [expr {double([$box yMin] - $core_y) / $dbu}]
      set right [expr {double([$box xMax] - $core_x) / $dbu}]
      set top [expr {double([$box yMax] - $core_y) / $dbu}]
      if {$left < $x1 || $bottom < $y1 || $right > $x2 || $top > $y2} {
        lappend misplaced [format "%s at (%.1f, %.1f) outside %s" [plain_name $inst] $left $bottom $region]
      }
    }
    if {!$matched} {
      cannot_run "$bus: no station matches $pattern"
      set verdict FAIL
    }
    incr station_count $matched
  }
  if {[llength $misplaced]} {
    set station_text "[llength $misplaced] of $station_count out"
    set verdict FAIL
    puts "   stations: [llength $misplaced] of $station_count outside their regions, first [lindex $misplaced 0]"
  } else {
    set station_text "$station_count in place"
    puts "   stations: $station_count in their regions"
  }

  # Check the distance between consecutive drivers on every bus net
  set spacing [dict get $plan spacing]
  set local [expr {[dict exists $plan local] ? [dict get $plan local] : $spacing}]
  set spans {}
  set long_nets 0
  set long_local 0
  foreach net $nets {
    lassign [net_span $net] span macro
    if {$span < 0} {
      cannot_run "$bus: net [plain_name $net] has no driver"
      set verdict FAIL
      continue
    }
    lappend spans [list $span [plain_name $net] $macro]
    if {$span > $spacing} {
      incr long_nets
    } elseif {$macro && $span > $local} {
      incr long_local
    }
  }
  set spans [lsort -real -decreasing -index 0 [concat {{0.0 none 0}} $spans]]
  set longest [lindex $spans 0 0]
  set spacing_text [format "%.1f/%g um" $longest $spacing]
  puts [format "   spacing: %d nets over %g um, %d macro-pin nets over %g um; longest:" $long_nets $spacing $long_local $local]
  foreach span [lrange $spans 0 4] {
    puts [format "     %7.1f um  %s%s" {*}[lrange $span 0 1] [expr {[lindex $span 2] ? " (macro pin)" : ""}]]
  }
  if {$long_nets || $long_local} {
    set verdict FAIL
    set spacing_text "$spacing_text FAIL"
  }

  # Check the routing layers of every bus net
  set planned_layers [dict get $plan layers]
  set layer_text "[lindex $planned_layers 0]-[lindex $planned_layers end]"
  if {$layer_source eq ""} {
    set layer_text "$layer_text skipped"
    if {$stage ne "placed"} { set verdict FAIL }
  } else {
    set unrouted 0
    set offending 0
    set stray_layers {}
    foreach net $nets {
      set layers [lsort -unique [dict keys [net_shapes $net]]]
      if {![llength $layers]} {
        incr unrouted
        continue
      }
      set stray [lmap layer $layers { expr {$layer in $planned_layers ? [continue] : $layer} }]
      if {[llength $stray]} {
        incr offending
        lappend stray_layers {*}$stray
      }
    }
    set stray_layers [lsort -unique $stray_layers]
    puts "   layers: $offending nets on [expr {[llength $stray_layers] ? $stray_layers : "no other layer"}], $unrouted nets without routing"
    if {$offending || $unrouted} {
      set verdict FAIL
      set layer_text "$layer_text FAIL"
    }
  }

  # Find the worst stage slack of the paths that end at or start from the bus's stations
  set worst ""
  foreach {direction patterns} [list -to [dict get $plan to] -from [dict get $plan from]] {
    set cells {}
    foreach pattern $patterns { lappend cells {*}[get_cells -quiet $pattern] }
    if {![llength $cells]} continue
    set slack [worst_setup_slack $direction $cells]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq ""} {
    cannot_run "$bus: no timed path through its stations"
    set verdict FAIL
    set slack_text "none"
  } else {
    set slack_text [format "%.1f ps" $worst]
    puts "   worst stage slack at ss: $slack_text"
    if {$worst < 0} { set verdict FAIL }
  }

  lappend rows [list $bus $station_text $slack_text $layer_text $spacing_text $verdict]
}

# Count the nets that cross the centre channel at the west edge of the PLL gap, for the track budget
if {$layer_source ne ""} {
  lassign $bus_channel_cut cut_x band_bottom band_top
  set cut [expr {$core_x + round($cut_x * $dbu)}]
  set bottom [expr {$core_y + round($band_bottom * $dbu)}]
  set top [expr {$core_y + round($band_top * $dbu)}]
  set tech [[ord::get_db] getTech]
  set crossing [dict create]
  set crossing_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach {layer box} [net_shapes $net] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $cut && $x2 > $cut && $y2 > $bottom && $y1 < $top
          && [[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
        dict set crossing $layer [$net getId] 1
        dict set crossing_nets [$net getId] 1
      }
    }
  }
  puts [format "Centre channel at x %.2f um, y %.2f to %.2f um: %d nets cross on the west-east layers (%s)" \
    $cut_x $band_bottom $band_top [dict size $crossing_nets] $layer_source]
  foreach layer [lsort [dict keys $crossing]] {
    set pitch [[$tech findLayer $layer] getPitch]
    puts [format "   %s %5d nets, %5d tracks" $layer [dict size [dict get $crossing $layer]] [expr {($top - $bottom) / $pitch}]]
  }
}

# Print the table and the verdict
set line [string repeat - 100]
puts ""
puts $line
puts [format "%-11s | %-16s | %-17s | %-14s | %-20s | %s" bus stations "worst stage slack" layers spacing result]
puts $line
set failed [llength $problems]
foreach row $rows {
  puts [format "%-11s | %-16s | %-17s | %-14s | %-20s | %s" {*}$row]
  if {[lindex $row end] ne "PASS"} { incr failed }
}
puts $line
if {$stage eq "placed"} { puts "Layer column skipped: BUS_STAGE=placed" }
if {$failed} {
  puts "BUS PLAN FAIL"
  exit 1
}
puts "BUS PLAN PASS"
