# Hold repair with delay cells

# Worst slack of each endpoint below a limit, keyed by pin name
proc endpoint_slacks {path_delay limit args} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit {*}$args] {
    set slack [get_property $path_end slack]
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $pin]
    }
  }
  return $slacks
}

proc is_scan_in {pin} {
  expr {[get_property $pin lib_pin_name] eq "SI"}
}

proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Choose delay cells for a hold miss: the longest cell while more than its delay is missing, then the
# shortest cell that covers the rest, and drop cells from the end until the SS delay fits the setup slack
proc delay_chain {missing setup_room} {
  global delay_cells max_delay_cells
  lassign [lindex $delay_cells end] longest longest_hold longest_setup
  set chain {}
  set setup_delays {}
  while {$missing > 0 && [llength $chain] < $max_delay_cells} {
    if {$missing > $longest_hold} {
      lappend chain $longest
      lappend setup_delays $longest_setup
      set missing [expr {$missing - $longest_hold}]
      continue
    }
    foreach entry $delay_cells {
      lassign $entry cell hold setup
      if {$hold >= $missing} { break }
    }
    lappend chain $cell
    lappend setup_delays $setup
    set missing 0
  }
  while {[llength $chain] && [tcl::mathop::+ {*}$setup_delays] > $setup_room} {
    set chain [lrange $chain 0 end-1]
    set setup_delays [lrange $setup_delays 0 end-1]
  }
  return $chain
}

# Put delay cells in front of every endpoint pin below the hold margin, measuring again after each round.
# Count the scan-in pins apart from the rest, both as found in the first round and as left in the last.
# The caller frees the delay cells (unset_dont_use) around this. A script in after_measure runs once,
# after the first round's slacks are read and before its first insertion.
set delay_counts [dict create]
set delay_area 0.0
proc add_delay_cells {hold_margin setup_margin {after_measure ""}} {
  global delay_rounds delay_counts delay_area macro_pin_driver
  lassign $macro_pin_driver driver driver_setup
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [dict create found_SI 0 found_other 0 left_SI 0 left_other 0]
  for {set round 1} {$round <= $delay_rounds} {incr round} {
    # Read every pin's setup slack before the first insertion, which would make each later reading retime
    set misses {}
    dict for {name entry} [endpoint_slacks min $hold_margin] {
      lassign $entry slack pin
      lappend misses [list $slack $pin [get_property $pin slack_max] [expr {[is_scan_in $pin] ? "SI" : "other"}]]
    }
    puts "Delay round $round: [llength $misses] pins below the hold margin"
    if {$round == 1 && $after_measure ne ""} { uplevel #0 $after_measure }
    dict set pins left_SI 0
    dict set pins left_other 0
    foreach miss $misses {
      lassign $miss slack pin setup_slack kind
      if {$round == 1} { dict incr pins found_$kind }
      set iterm [sta::sta_to_db_pin $pin]
      set macro_pin [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
      set setup_room [expr {$setup_slack - $setup_margin - ($macro_pin ? $driver_setup : 0)}]
      set chain [delay_chain [expr {$hold_margin - $slack}] $setup_room]
      if {$iterm eq "NULL" || [[$iterm getNet] isDoNotTouch] || ![llength $chain]} {
        dict incr pins left_$kind
        continue
      }
      # A macro pin gets a buffer after the chain, inserted last so that it drives the pin: legalization
      # moves the cells out of the halo, and a delay cell left to drive that wire is slow
      if {$macro_pin} { lappend chain $driver }
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach cell $chain {
        insert_buffer -load_pins $pin -buffer_cell $cell -location $location -buffer_name hold_delay \
          -net_name hold_delay_net
        dict incr delay_counts $cell
        set delay_area [expr {$delay_area + [cell_area [[ord::get_db] findMaster $cell]]}]
      }
    }
    if {[dict get $pins left_SI] + [dict get $pins left_other] == [llength $misses]} { break }
  }
  return $pins
}
