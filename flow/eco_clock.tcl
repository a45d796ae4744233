# Clock repair of the ECO stage on the routed database
#
# Sign-off holds the slew at every register clock pin to 60 ps at TT, and the clock arrival at the registers
# on port paths to within 5% of the period of their mean at every corner. On run 10's final database 15
# register clock pins stood over the slew limit at TT, and the four link_rx.snoop_owed registers came 74 ps
# after the mean of 861 port registers at SS. Both come from long routed clock nets: 48 clock nets are
# over 100 um, the longest 280 um, and the far loads of such a net (the leaf buffers in front of those four
# registers among them) see up to 259 ps of slew, which makes every buffer after them slow. The repair puts
# a repeater halfway between the driver and each group of far loads.
#
# Sourced by flow/eco.tcl for its procedures. Run as a script with ECO_CLOCK_OUT set, it is the session of
# its own that times the clock network at TT, a corner that the ECO session does not load, and writes the
# loads over the slew target and the port-register figures to ECO_CLOCK_OUT.

# Nets of the clock network, from the clock ports through buffers, inverters and clock gates, each with its
# driver pin and its load pins; a load that starts no further clock net is a sink
proc clock_network {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set queue {}
  foreach port {clk_core clk_emu clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} { continue }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set passes [expr {([string match BUF* $master] || [string match INV* $master] || [string match HB* $master]) \
        || ([string match ICG* $master] && $pin eq "CLK")}]
      if {!$passes} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

# Kind of a load pin on the clock network: a buffer's input, a macro's clock pin, or the clock pin of a
# register or clock gate (a sink, as sign-off counts them)
proc clock_load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} { return buffer }
  if {[$master isBlock]} { return macro }
  return sink
}

# Slew in ps of every load pin on the clock network, in a session with one corner, as a list of
# {pin slew kind}
proc clock_load_slews {nets} {
  set rows {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { error "no slew at clock load [get_full_name $pin]" }
      lappend rows [list [get_full_name $pin] $slew [clock_load_kind $iterm]]
    }
  }
  return $rows
}

# Clock arrival at the registers on port paths, by clock: {clock {register arrival ...}}
proc port_register_arrivals {} {
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$inst ne ""} { dict set registers [get_full_name $inst] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000] {
    set inst [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$inst ne ""} { dict set registers [get_full_name $inst] 1 }
  }
  set arrivals [dict create]
  foreach name [dict keys $registers] {
    set pins [get_pins -quiet $name/CLK]
    if {![llength $pins]} { continue }
    set clocks [get_property $pins clocks]
    if {[llength $clocks] != 1} { continue }
    set arrival [get_property $pins arrival_max_rise]
    if {$arrival eq ""} { continue }
    dict lappend arrivals [get_full_name $clocks] $name $arrival
  }
  return $arrivals
}

# Spread of the port registers' arrivals about their mean, by clock, against a share of the clock's
# period: {clock {count mean worst_register worst_deviation limit over}}
proc port_skew {arrivals share} {
  set result [dict create]
  dict for {clock pairs} $arrivals {
    set limit [expr {$share * [get_property [get_clocks $clock] period]}]
    set values [lmap {name arrival} $pairs { set arrival }]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst ""
    set deviation 0.0
    set over 0
    foreach {name arrival} $pairs {
      set offset [expr {abs($arrival - $mean)}]
      if {$offset > $limit} { incr over }
      if {$offset > $deviation} {
        set deviation $offset
        set worst $name
      }
    }
    dict set result $clock [list [llength $values] $mean $worst $deviation $limit $over]
  }
  return $result
}

# Split a list of loads {pin x y} into groups of at most eco_clock_group_span um (half perimeter), halving
# along the longer side
proc clock_load_groups {loads} {
  global eco_clock_group_span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {![llength $loads]} { return {} }
  set groups [list $loads]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && ($width + $height) / double($dbu) > $eco_clock_group_span} {
      set axis [expr {$width >= $height ? 1 : 2}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
      continue
    }
    lappend done $group
  }
  return $done
}

# A point on the way from one point to another, from the given share of the way on in tenths, outside every
# macro and a 2 um margin round it
proc clock_cell_site {from_x from_y to_x to_y share macros} {
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set step [expr {round($share * 10)}]} {$step <= 10} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / 10.0}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / 10.0}]
    set inside 0
    foreach box $macros {
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && \
          $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set inside 1
        break
      }
    }
    if {!$inside} { return [list $x $y] }
  }
  return [list $to_x $to_y]
}

# Repair the clock loads over their slew targets at TT, one group of nearby loads at a time.
# - Register and clock-gate pins on a buffer's net go to a copy of that buffer among them, fed from the
#   buffer's own input, so that they keep about the arrival they had and lose the long wire.
# - Buffer inputs, and sinks on a clock gate's net, get a repeater halfway from the driver, which halves the
#   wire in front of them. On a wire of 280 um the far loads had 259 ps of slew at TT, so the repeater's own
#   delay is soon recovered.
# Returns the names of the nets that lost loads or feed a copy.
proc repair_clock_slew {misses} {
  global eco_clock_buffer eco_clock_repeaters eco_clock_copies
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set by_net [dict create]
  foreach pin_name $misses {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_net [[$iterm getNet] getName] [list $pin_name $x $y [clock_load_kind $iterm]]
  }
  set changed {}
  set index 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "Clock net $net_name has loads over the slew target but a port drives it: left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set copies [string match BUF* [$driver_master getName]]
    set sinks [lsearch -all -inline -index 3 $loads sink]
    set others [lsearch -all -inline -index 3 -not $loads sink]
    if {!$copies} {
      set others $loads
      set sinks {}
    }
    foreach group [clock_load_groups $sinks] {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
      lassign [clock_cell_site $driver_x $driver_y $centre_x $centre_y 1.0 $macros] x y
      # Number the copies past those of an earlier ECO round on the same database
      while {[$block findInst eco_clock_copy_$index] ne "NULL" || [$block findNet eco_clock_net_copy_$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block $driver_master eco_clock_copy_$index]
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block eco_clock_net_copy_$index]
      $output_net setSigType CLOCK
      set input_net [[$driver_inst findITerm A] getNet]
      [$copy findITerm A] connect $input_net
      if {[$input_net getName] ni $changed} { lappend changed [$input_net getName] }
      [$copy findITerm Y] connect $output_net
      foreach load $group {
        set iterm [sta::sta_to_db_pin [sta::find_pin [lindex $load 0]]]
        $iterm disconnect
        $iterm connect $output_net
      }
      incr eco_clock_copies
    }
    foreach group [clock_load_groups $others] {
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
      lassign [clock_cell_site $driver_x $driver_y $centre_x $centre_y 0.5 $macros] x y
      set pins [lmap load $group { sta::find_pin [lindex $load 0] }]
      insert_buffer -load_pins $pins -buffer_cell $eco_clock_buffer \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_clock -net_name eco_clock_net
      incr eco_clock_repeaters
    }
    if {$net_name ni $changed} { lappend changed $net_name }
  }
  return $changed
}

# The session of its own at TT
if {[info exists ::env(ECO_CLOCK_OUT)]} {
  set stage_settings {floorplan pdn global_place place cts route hold eco}
  source flow/open.tcl
  dict set corner_code tt TT
  suppress_message STA 1212
  suppress_message STA 1140
  read_db $::env(ECO_CLOCK_DB)
  foreach library [concat [stdcell_libs tt] [macro_libs]] { read_liberty $library }
  setup_timing
  set ::clock_tree_built 1
  read_spef $::env(ECO_CLOCK_SPEF)
  read_constraints

  set nets [clock_network]
  set slews [clock_load_slews $nets]
  # The repair takes the sinks and the buffers' inputs over their targets, and leaves the macros' clock pins
  # to their own buffer beside each pin
  set over_target {}
  set over_limit [dict create sink 0 buffer 0 macro 0]
  set worst [dict create sink 0.0 buffer 0.0 macro 0.0]
  foreach row $slews {
    lassign $row pin slew kind
    set target [dict get $eco_clock_slew_targets $kind]
    if {$target ne "" && $slew > $target} { lappend over_target [list $pin [format %.1f $slew]] }
    if {$slew > $clock_slew_limit} { dict incr over_limit $kind }
    if {$slew > [dict get $worst $kind]} { dict set worst $kind $slew }
  }
  set skew [port_skew [port_register_arrivals] $port_skew_share]

  set out [open $::env(ECO_CLOCK_OUT) w]
  puts $out "# Generated by flow/eco_clock.tcl at TT from $::env(ECO_CLOCK_DB) and $::env(ECO_CLOCK_SPEF)"
  puts $out [list set tt_clock_nets [dict size $nets]]
  puts $out [list set tt_clock_loads [llength $slews]]
  puts $out [list set tt_loads_over_target $over_target]
  puts $out [list set tt_over_limit $over_limit]
  puts $out [list set tt_worst_slew [dict map {kind slew} $worst { format %.1f $slew }]]
  puts $out [list set tt_port_skew $skew]
  close $out
  puts "Clock network at TT: [dict size $nets] nets, [llength $slews] loads; over $clock_slew_limit ps by kind:\
    $over_limit; worst by kind: [dict map {kind slew} $worst { format %.1f $slew }];\
    [llength $over_target] sinks and buffer inputs over their targets ($eco_clock_slew_targets)"
  dict for {clock figures} $skew {
    lassign $figures count mean worst deviation limit over
    puts [format "Port registers of %s: %d, mean %.1f ps, worst %s %.1f ps from it, %d over %.2f ps" $clock $count \
      $mean $worst $deviation $over $limit]
  }
}
