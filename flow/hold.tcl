# Hold repair with delay cells

# Worst slack of each endpoint below a limit, keyed by pin name, with the pins of its worst path from the
# endpoint back to the clock
proc endpoint_slacks {path_delay limit args} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $limit {*}$args] {
    set slack [get_property $path_end slack]
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
      dict set slacks $name [list $slack $pin [[$path_end path] pins] [get_property $path_end startpoint]]
    }
  }
  return $slacks
}

# Input pins of a hold path from its endpoint back to its start, each with its worst setup slack, as long as
# the pin can take cells in front of it
proc path_inputs {path_pins startpoint} {
  set start_iterm [sta::sta_to_db_pin $startpoint]
  set start_inst [expr {$start_iterm eq "NULL" ? "" : [$start_iterm getInst]}]
  set inputs {}
  foreach pin $path_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getInst] eq $start_inst} break
    if {[get_property $pin direction] ne "input" || [[$iterm getNet] isDoNotTouch]} continue
    lappend inputs [list $pin $iterm [get_property $pin slack_max]]
  }
  return $inputs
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
set upstream_count 0
proc add_delay_cells {hold_margin setup_margin {after_measure ""}} {
  global delay_rounds delay_counts delay_area macro_pin_driver scan_in_extra_margin upstream_count
  lassign $macro_pin_driver driver driver_setup
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [dict create found_SI 0 found_other 0 left_SI 0 left_other 0]
  for {set round 1} {$round <= $delay_rounds} {incr round} {
    # Read every pin's setup slack before the first insertion, which would make each later reading retime.
    # Scan-in pins take a wider margin: shift leaves them the room, and run 4 lost up to 12 ps of hold there
    # from the global routes to the extraction.
    set misses {}
    dict for {name entry} [endpoint_slacks min [expr {$hold_margin + $scan_in_extra_margin}]] {
      lassign $entry slack pin path_pins startpoint
      set kind [expr {[is_scan_in $pin] ? "SI" : "other"}]
      set margin [expr {$kind eq "SI" ? $hold_margin + $scan_in_extra_margin : $hold_margin}]
      if {$slack >= $margin} continue
      lappend misses [list [expr {$margin - $slack}] $pin $kind [path_inputs $path_pins $startpoint]]
    }
    puts "Delay round $round: [llength $misses] pins below the hold margin"
    if {$round == 1 && $after_measure ne ""} { uplevel #0 $after_measure }
    dict set pins left_SI 0
    dict set pins left_other 0
    set delayed [dict create]
    foreach miss $misses {
      lassign $miss missing pin kind inputs
      if {$round == 1} { dict incr pins found_$kind }

      # Put the cells on the input of the path with the most setup slack, so that a short path shares
      # them with no long one: a write-data pin of a macro then gets them on its holding register's branch
      # rather than on the pin, which the long path from the link also reaches
      set best {}
      set best_room {}
      foreach input $inputs {
        lassign $input input_pin iterm setup_slack
        set macro_pin [[[$iterm getInst] getMaster] isBlock]
        set room [expr {$setup_slack - $setup_margin - ($macro_pin ? $driver_setup : 0)}]
        if {$best eq {} || $room > $best_room} {
          set best [list $input_pin $iterm $macro_pin]
          set best_room $room
        }
      }
      if {$best eq {}} {
        dict incr pins left_$kind
        continue
      }
      lassign $best input_pin iterm macro_pin
      set input_name [get_full_name $input_pin]
      if {[dict exists $delayed $input_name]} continue
      set chain [delay_chain $missing $best_room]
      if {![llength $chain]} {
        dict incr pins left_$kind
        continue
      }
      dict set delayed $input_name 1
      if {$input_name ne [get_full_name $pin]} { incr upstream_count }

      # A macro pin gets a buffer after the chain, inserted last so that it drives the pin: legalization
      # moves the cells out of the halo, and a delay cell left to drive that wire is slow
      if {$macro_pin} { lappend chain $driver }
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach cell $chain {
        insert_buffer -load_pins $input_pin -buffer_cell $cell -location $location -buffer_name hold_delay \
          -net_name hold_delay_net
        dict incr delay_counts $cell
        set delay_area [expr {$delay_area + [cell_area [[ord::get_db] findMaster $cell]]}]
      }
    }
    puts "Delay round $round: [dict size $delayed] pins delayed, $upstream_count of them ahead of the endpoint so far"
    if {[dict get $pins left_SI] + [dict get $pins left_other] == [llength $misses]} { break }
  }
  return $pins
}
