# Taps and global placement
set stage_settings {floorplan pdn global_place bus_plan}
source flow/open.tcl
open_stage pdn
read_constraints
check_constraints

# Insert the taps and join their supply pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Fence the bus stations inside their plan regions. The plan's regions overlap (the read-bus station's lie
# inside the link regions) and a fence keeps every other cell out, so each fence only holds what its own
# stations need, against one edge of its region and clear of the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fences {}
if {$station_fences} {
  set names {}
  foreach inst [$block getInsts] { lappend names [list [string map {\\ ""} [$inst getName]] $inst] }

  # Find the stations of each region by the plan's patterns and bit ranges
  set stations [dict create]
  set station_region [dict create]
  set region_ports [dict create]
  dict for {bus plan} $bus_plan {
    foreach station [dict get $plan stations] {
      lassign $station pattern region first_bit last_bit
      set matched 0
      foreach entry $names {
        lassign $entry name inst
        if {![string match [string map {[ \\[ ] \\]} $pattern] $name]} continue
        if {$first_bit ne ""} {
          regexp {\[(\d+)\][^\[]*$} $name -> bit
          if {$bit < $first_bit || $bit > $last_bit} continue
        }
        incr matched
        if {![dict exists $station_region $name]} {
          dict set station_region $name $region
          dict lappend stations $region $inst
        } elseif {[dict get $station_region $name] ne $region} {
          error "$name is a station of both [dict get $station_region $name] and $region"
        }
      }
      if {!$matched} { error "bus plan: no instance matches $pattern" }
      dict lappend region_ports $region {*}[dict get $plan ports]
    }
  }

  # Keep out of the macros, their halos and the hard blockages
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend obstacles [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  dict for {region members} $stations {
    # Size the fence for the scan twins, which replace the flip-flops in the next stage
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set twin [[ord::get_db] findMaster [regsub {^DFF([HL])QN?x} [$master getName] {SDF\1x}]]
      if {$twin ne "NULL"} { set master $twin }
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    lassign [dict get $station_fence_shapes $region] edge centre depth
    set length [expr {$area / ($fence_density * $depth)}]

    # Centre the fence on the middle of the region's bus ports, or on the given coordinate
    if {$centre eq "pins"} {
      set along {}
      foreach bterm [$block getBTerms] {
        foreach pattern [dict get $region_ports $region] {
          if {![string match $pattern [string map {\\ ""} [$bterm getName]]]} continue
          set box [$bterm getBBox]
          set middle [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 - [$core yMin] :
                            ([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
          lappend along [expr {double($middle) / $dbu}]
          break
        }
      }
      if {![llength $along]} { error "fence $region: no port of [dict get $region_ports $region]" }
      set centre [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2}]
    }

    # Stand the fence against its edge, shifted along the edge to stay inside the region less the margin
    lassign [dict get $bus_regions $region] x1 y1 x2 y2
    set x1 [expr {$x1 + $fence_margin}]
    set y1 [expr {$y1 + $fence_margin}]
    set x2 [expr {$x2 - $fence_margin}]
    set y2 [expr {$y2 - $fence_margin}]
    if {$edge in {west east}} {
      set low $y1
      set high $y2
      set across [expr {$x2 - $x1}]
    } else {
      set low $x1
      set high $x2
      set across [expr {$y2 - $y1}]
    }
    if {$length > $high - $low || $depth > $across} {
      error [format "fence %s: %.2f by %.2f um does not fit its region less the margin (%.2f by %.2f um)" \
        $region $length $depth [expr {$high - $low}] $across]
    }
    set start [expr {min(max($centre - $length / 2, $low), $high - $length)}]
    set end [expr {$start + $length}]
    switch $edge {
      west { set box [list $x1 $start [expr {$x1 + $depth}] $end] }
      east { set box [list [expr {$x2 - $depth}] $start $x2 $end] }
      south { set box [list $start $y1 $end [expr {$y1 + $depth}]] }
      north { set box [list $start [expr {$y2 - $depth}] $end $y2] }
    }
    lassign $box left bottom right top
    set box [list [expr {[$core xMin] + round($left * $dbu)}] [expr {[$core yMin] + round($bottom * $dbu)}] \
      [expr {[$core xMin] + round($right * $dbu)}] [expr {[$core yMin] + round($top * $dbu)}]]

    # Stop on a fence that meets an obstacle or another fence
    foreach other [concat $obstacles [lmap fence $fences { list "fence [lindex $fence 0]" {*}[lindex $fence 1] }]] {
      lassign $other name other_left other_bottom other_right other_top
      lassign $box box_left box_bottom box_right box_top
      if {$box_left < $other_right && $other_left < $box_right && $box_bottom < $other_top && $other_bottom < $box_top} {
        error [format "fence %s at (%.2f %.2f) to (%.2f %.2f) um meets %s" $region $left $bottom $right $top $name]
      }
    }

    # Create the fence and put its stations in it
    set fence [odb::dbRegion_create $block stations_$region]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence {*}$box
    set group [odb::dbGroup_create $fence stations_$region]
    foreach inst $members { $group addInst $inst }
    lappend fences [list $region $box $members $fence]
    puts [format "Fence %s: %d stations, %.1f um2 as scan flip-flops, (%.2f %.2f) to (%.2f %.2f) um in the core, density %.2f" \
      $region [llength $members] $area $left $bottom $right $top $fence_density]
  }
}

# Lift the density limit of the hard blockages while the fences stand. The placer counts every hard blockage of
# the die against the free area of each fence, which leaves the small fences overfull and makes it diverge
# (GPL-0305). A blockage over no row keeps its cells out just the same.
set lifted {}
if {[llength $fences]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
        error "blockage at ([$box xMin] [$box yMin]) covers row [$row getName], so it can't be lifted for the fences"
      }
    }
    lappend lifted [list $blockage [$blockage getMaxDensity]]
    $blockage setMaxDensity 100
  }
}

# Place the cells, driven by timing
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set spread [expr {$routability_driven ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$spread -density $place_density
global_connect
foreach entry $lifted {
  lassign $entry blockage density
  $blockage setMaxDensity $density
}

# Count the stations inside their fences, then take the fences away. The next stage replaces every flip-flop by
# a new scan instance outside the group, and a fence left behind would keep its own stations out.
foreach fence $fences {
  lassign $fence region box members region_object
  lassign $box left bottom right top
  set inside 0
  foreach inst $members {
    set cell [$inst getBBox]
    if {[$cell xMin] >= $left && [$cell yMin] >= $bottom && [$cell xMax] <= $right && [$cell yMax] <= $top} { incr inside }
  }
  puts "Fence $region: $inside of [llength $members] stations inside"
  foreach group [$region_object getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region_object
}

# Stop on a supply pin off its net and on unconstrained endpoints; cells reach the rails only once legalized
check_supplies 1
check_constraints
report_worst_slack -max -digits 1
save_stage global_place
