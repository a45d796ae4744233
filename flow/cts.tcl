# Clock tree and repair
set stage_settings {floorplan pdn global_place place cts}
source flow/open.tcl
open_stage place
set block [ord::get_db_block]
read_constraints

# Estimate clock wires on M5, whose resistance is well under the kit's single clock value
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_routing_layers

# Take the macros' clock pins off the clock nets, so that the tree builder balances registers only
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held out of the tree: [llength $macro_clock_pins]"
if {[llength $macro_clock_pins] != 24} { error "expected 24 macro clock pins" }

# Build the three trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -balance_levels -apply_ndr none

# Take out the delay buffer that the builder puts between the port and the register tree's root. It sizes
# its delay buffers in steps of a BUFx24 from an estimate made before legalization. The ones inside the
# gated branches stay, and every branch is balanced after placement below.
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] eq $delay} { continue }
      $iterm disconnect
      $iterm connect $upstream
    }
    puts "Removed [$delay getName] in front of [$inst getName]"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $input
    set input $upstream
    set driver [$input getFirstOutput]
  }
}

# Hang the macros on the register tree through two buffers of their own, in place of the tree's last two
# levels, because the quadrants hold no registers and the nearest leaf buffers stand up to 115 um away. A
# group buffer for each macro group is driven from the nearest net that feeds the tree's next-to-last level,
# and a buffer beside each macro's clock pin drives that pin.
proc trunk_nets {root_name} {
  set parents {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*_${root_name}_regs" [$net getName]]} { continue }
    set feeds_leaf 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        set feeds_leaf 1
      }
    }
    if {$feeds_leaf && $driver ne ""} { lappend parents $driver }
  }
  set trunks {}
  foreach parent [lsort -unique $parents] {
    set input [[$parent findITerm A] getNet]
    if {$input ne "NULL"} { lappend trunks [list $input $parent] }
  }
  if {![llength $trunks]} { error "no trunk net found in the tree of $root_name" }
  return $trunks
}

proc add_clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

set macro_groups [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set group [regsub {\.way\\?\[[0-9]+\\?\].*$} [[$iterm getInst] getName] ""]
  dict lappend macro_groups [list $group $root_name] $iterm
}
set group_master [[ord::get_db] findMaster $group_clock_buffer]
set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set trunks_by_root [dict create]
set group_index 0
set macro_index 0
dict for {key iterms} $macro_groups {
  lassign $key group root_name
  if {![dict exists $trunks_by_root $root_name]} { dict set trunks_by_root $root_name [trunk_nets $root_name] }

  # Find the group's centre and the nearest trunk net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "no location for [[$iterm getInst] getName]" }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {double($sum_x) / [llength $iterms]}]
  set centre_y [expr {double($sum_y) / [llength $iterms]}]
  set best_distance 1e30
  foreach trunk [dict get $trunks_by_root $root_name] {
    lassign $trunk net parent
    lassign [$parent getLocation] parent_x parent_y
    set distance [expr {abs($parent_x - $centre_x) + abs($parent_y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set trunk_net $net
      set trunk_x $parent_x
      set trunk_y $parent_y
    }
  }

  # Place the group buffer halfway to the group, and one buffer at each macro
  set group_net [add_clock_buffer $group_master "clkbuf_macro_group_${group_index}_$root_name" \
    [expr {($trunk_x + $centre_x) / 2}] [expr {($trunk_y + $centre_y) / 2}] $trunk_net]
  puts [format "Macro group %s on %s, %.1f um from the trunk buffer" $group [$trunk_net getName] \
    [expr {$best_distance / $dbu}]]
  incr group_index
  set by_inst [dict create]
  foreach iterm $iterms { dict lappend by_inst [[$iterm getInst] getName] $iterm }
  dict for {inst_name pins} $by_inst {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set macro_net [add_clock_buffer $macro_master "clkbuf_macro_${macro_index}_$root_name" $pin_x $pin_y $group_net]
    foreach pin $pins { $pin connect $macro_net }
    incr macro_index
  }
}

# Drive each clock port's loads through repeaters that run from the pin straight into the core and then across,
# equally spaced and at most trunk_spacing um apart. The roots of clk_core stand about 150 um from its pin,
# beyond the clock corridor, and the pin's wire took 97 ps at SS. A repeater at the pin itself was slower, since
# the port's weak driver then still drives a large input.
proc build_trunk {port_name} {
  global trunk_buffer trunk_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set loads [$port_net getITerms]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]

  # Run up from a south pin first, or across from a west or east one
  set core [$block getCoreArea]
  set rise [expr {$pin_y < [$core yMin] || $pin_y > [$core yMax]}]
  set first [expr {$rise ? abs($centre_y - $pin_y) : abs($centre_x - $pin_x)}]
  set second [expr {$rise ? abs($centre_x - $pin_x) : abs($centre_y - $pin_y)}]
  set count [expr {max(1, int(ceil(($first + $second) / ($trunk_spacing * $dbu))) - 1)}]
  set step [expr {($first + $second) / ($count + 1)}]

  foreach iterm $loads { $iterm disconnect }
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {($index + 1) * $step}]
    if {$rise} {
      set x [expr {$pin_x + ($along > $first ? ($along - $first) * ($centre_x > $pin_x ? 1 : -1) : 0)}]
      set y [expr {$pin_y + min($along, $first) * ($centre_y > $pin_y ? 1 : -1)}]
    } else {
      set x [expr {$pin_x + min($along, $first) * ($centre_x > $pin_x ? 1 : -1)}]
      set y [expr {$pin_y + ($along > $first ? ($along - $first) * ($centre_y > $pin_y ? 1 : -1) : 0)}]
    }
    set net [add_clock_buffer [[ord::get_db] findMaster $trunk_buffer] "clkbuf_trunk_${index}_$port_name" \
      $x $y $net]
  }
  foreach iterm $loads { $iterm connect $net }
  puts [format "Trunk of %s: %d buffers over %.1f um" $port_name $count [expr {($first + $second) / $dbu}]]
}
build_trunk clk_core
detailed_placement
global_connect

# Balance clk_core after placement. The builder balances the 93 gated branches against the register tree
# only in whole BUFx24 steps, so its sinks spread by about 140 ps at SS. Each early branch gets padding
# buffers at its input until every leaf net ends as late as the latest one. A node takes the smallest
# padding that any leaf below it needs, and the padding on the path down to a node is that need in whole
# buffers, so that a gated branch or a subtree is padded once at its top and the rounding does not add
# up along a path.
proc clock_sinks {clock} {
  global macro_masters
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $macro_masters} { continue }
    if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend pins $pin }
  }
  foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master"]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} { continue }
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend pins $pin }
    }
  }
  return $pins
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc buffer_steps {delay} {
  global balance_step
  return [expr {max(0, int(floor($delay / $balance_step + 0.5)))}]
}

proc pad_pins {clock pins count} {
  global balance_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $balance_buffer -buffer_name clkpad_$clock \
      -net_name clkpad_net_$clock -location $location]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    set pins [list [sta::find_pin "[[sta::sta_to_db_inst $buffer] getName]/A"]]
  }
}

proc balance_clock {clock round} {
  global balance_step
  set block [ord::get_db_block]

  # Group the sinks by the node that drives them, and record each node's parent
  set arrivals [dict create]
  set high [dict create]
  set parent [dict create]
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    set node [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name [$node getName]
    dict lappend arrivals $name [list $pin $arrival]
    if {![dict exists $high $name] || $arrival > [dict get $high $name]} { dict set high $name $arrival }
    while {![dict exists $parent $name]} {
      set driver [[[clock_input $node] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        dict set parent $name ""
        break
      }
      dict set parent $name [[$driver getInst] getName]
      set node [$driver getInst]
      set name [$node getName]
    }
  }

  # Find the padding each leaf needs to end at the target, then the smallest need below each node. The
  # target stays at the first round's latest sink, so that a sink that padding made later does not pull
  # every other sink after it in the next round.
  global balance_target
  if {$round == 1} { set balance_target [tcl::mathfunc::max {*}[dict values $high]] }
  set target $balance_target
  set earliest [tcl::mathfunc::min {*}[lmap sink [concat {*}[dict values $arrivals]] { lindex $sink 1 }]]
  set need [dict create]
  dict for {name value} $high {
    set deficit [expr {$target - $value}]
    while {$name ne ""} {
      if {![dict exists $need $name] || $deficit < [dict get $need $name]} { dict set need $name $deficit }
      set name [dict get $parent $name]
    }
  }

  # Pad each node by the buffers its path needs beyond those of its parent
  set added 0
  dict for {name deficit} $need {
    if {$deficit <= 0} { continue }
    set above [dict get $parent $name]
    set count [expr {[buffer_steps $deficit] - ($above eq "" ? 0 : [buffer_steps [dict get $need $above]])}]
    if {$count < 1} { continue }
    set input [clock_input [$block findInst $name]]
    pad_pins $clock [list [sta::find_pin "$name/[[$input getMTerm] getName]"]] $count
    incr added $count
  }

  estimate_parasitics -placement
  puts [format "Clock balance %s round %d: sinks %.1f to %.1f ps before, target %.1f ps, %d padding buffers added" \
    $clock $round $earliest [tcl::mathfunc::max {*}[dict values $high]] $target $added]
  return $added
}

# Split a leaf net whose sinks spread too far in time or in space onto a copy of its buffer placed among
# the split-off sinks. The builder leaves a few clusters that stretch over 150 um along the data-array
# columns, whose far sinks come 50 to 130 ps after the near ones, which no padding can recover. Leaf nets
# over about 45 um (half perimeter) also ended above the 60 ps clock-pin slew limit at TT once routed,
# almost the same at every corner, so the wire and not the buffer sets their slew.
set split_count 0
proc split_wide_leaves {clock} {
  global balance_step leaf_span_limit split_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [dict create]
  foreach pin [clock_sinks $clock] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend arrivals [[$driver getInst] getName] [list $pin [get_property $pin arrival_max_rise]]
  }
  set split 0
  dict for {name sinks} $arrivals {
    set leaf [$block findInst $name]
    if {![string match BUF* [[$leaf getMaster] getName]] || [llength $sinks] < 2} { continue }
    set points {}
    foreach sink $sinks {
      lassign $sink pin arrival
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $arrival $x $y]
    }
    set times [lmap point $points { lindex $point 1 }]
    set xs [lmap point $points { lindex $point 2 }]
    set ys [lmap point $points { lindex $point 3 }]
    set low [tcl::mathfunc::min {*}$times]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

    # Take the late sinks, or else the half of a long net away from its buffer
    if {[tcl::mathfunc::max {*}$times] - $low >= 2 * $balance_step} {
      set moved {}
      foreach point $points {
        if {[lindex $point 1] - $low >= $balance_step} { lappend moved $point }
      }
    } elseif {$width + $height > $leaf_span_limit} {
      set axis [expr {$width >= $height ? 2 : 3}]
      set sorted [lsort -integer -index $axis $points]
      set half [expr {[llength $sorted] / 2}]
      set first [lrange $sorted 0 [expr {$half - 1}]]
      set second [lrange $sorted $half end]
      set leaf_position [lindex [$leaf getLocation] [expr {$axis - 2}]]
      set first_mean [expr {[tcl::mathop::+ {*}[lmap point $first { lindex $point $axis }]] / double($half)}]
      set second_mean [expr {[tcl::mathop::+ {*}[lmap point $second { lindex $point $axis }]] / \
        double([llength $second])}]
      set moved [expr {abs($first_mean - $leaf_position) > abs($second_mean - $leaf_position) ? $first : $second}]
    } else {
      continue
    }
    if {![llength $moved]} { continue }

    set sum_x [tcl::mathop::+ {*}[lmap point $moved { lindex $point 2 }]]
    set sum_y [tcl::mathop::+ {*}[lmap point $moved { lindex $point 3 }]]
    set input [[clock_input $leaf] getNet]
    set net [add_clock_buffer [$leaf getMaster] "clkbuf_split_${split_count}_$clock" \
      [expr {double($sum_x) / [llength $moved]}] [expr {double($sum_y) / [llength $moved]}] $input]
    foreach point $moved {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr split
    incr split_count
  }
  estimate_parasitics -placement
  puts "Split $split leaf nets of $clock"
  return $split
}

# Split until every leaf net is short enough, a half at a time
estimate_parasitics -placement
foreach clock {clk_core clk_emu clk_cfg} {
  for {set round 1} {$round <= $split_rounds} {incr round} {
    if {[split_wide_leaves $clock] == 0} { break }
  }
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  if {[balance_clock clk_core $round] == 0} { break }
}
detailed_placement

# Time against the built tree, with the port budgets counted from the mean arrival. The port constraints keep
# each clock's reference in a global array, so clear it, or the ideal-clock references of the first reading
# stay in force.
set ::clock_tree_built 1
unset -nocomplain ::outside
read_constraints
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew_before_repair.rpt
if {[info exists ::env(CTS_TREE_ONLY)]} {
  save_stage cts_tree
  exit
}

# Repair setup at SS and hold at FF against propagated clocks. The clock nets' repair is kept to RVT
# buffers: left free, it put an SLVT BUFx12f on the pin wire of each clock in run 5.
set other_vt [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
set_dont_use $other_vt
repair_clock_nets
unset_dont_use $other_vt
set_dont_use $dont_use_cells
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_stage_timing cts
report_checks -path_delay max -corner ss -group_path_count 5 -fields {fanout} > $build_dir/cts_paths.rpt
report_design_area
puts [exec cat $build_dir/cts_timing.rpt]
puts [exec cat $build_dir/cts_skew.rpt]

save_stage cts
