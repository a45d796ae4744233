# Floorplan, macros, keep-out and pins
set stage_settings {floorplan}
source flow/open.tcl
source flow/scan.tcl

# Read the netlist
read_kit
read_libraries
read_verilog $build_dir/synth.v
link_design $design_name
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Measure the cells with every flip-flop at its scan twin's area
set reset_syncs [read_reset_syncs $build_dir/reset_syncs.txt]
set macro_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![in_reset_sync [$inst getName] $reset_syncs]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cell_area ne "measured"} { set logic_area $cell_area }
puts [format "Cells %.0f um2 with scan, macros %.0f um2" $logic_area $macro_area]

# Size the core at the target utilization, but never narrower than the zones need
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_256x34] tag_width tag_height
lassign [master_size fakeram7_64x256] buffer_width buffer_height
lassign [master_size fakeregfile_64x64] payload_width payload_height
set quadrant_width [expr {4 * $data_width + 2 * $pin_channel}]
lassign $keepout_size keepout_width keepout_height
set gap_width [expr {$keepout_width + 2 * $keepout_halo + 2 * $clock_corridor}]
if {$core_size eq "measured"} {
  set core_height [expr {sqrt(($logic_area + $macro_area) / $utilization / $aspect_ratio)}]
  set core_width [expr {$aspect_ratio * $core_height}]
  set width_min [expr {2 * ($west_zone_min + $quadrant_width) + $gap_width}]
  if {$core_width < $width_min} {
    puts [format "Core width %.2f um is below the zones' %.2f um; using the latter" $core_width $width_min]
    set core_width $width_min
    set core_height [expr {$core_width / $aspect_ratio}]
  }
} else {
  lassign $core_size core_width core_height
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($logic_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Zone edges in core coordinates
set centre_x [expr {$core_width / 2}]
set gap_west [expr {$centre_x - $gap_width / 2}]
set gap_east [expr {$centre_x + $gap_width / 2}]
set west_zone_end [expr {$gap_west - $quadrant_width}]
set east_zone_start [expr {$gap_east + $quadrant_width}]
set north_row [expr {$core_height - $data_height}]

# Snap a core coordinate to the site or row grid, down, up or to the nearest
proc snap {value pitch {mode nearest}} {
  set steps [expr {$value / $pitch}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $pitch}]
}

# Find the sides of a macro's signal pins and read pins as drawn in its LEF
proc drawn_sides {master_name} {
  global read_pins
  set master [[ord::get_db] findMaster $master_name]
  set pin_x {}
  set read_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    foreach pattern $read_pins {
      if {[string match $pattern [$mterm getName]]} { lappend read_y [expr {([$box yMin] + [$box yMax]) / 2.0}] }
    }
  }
  if {![llength $read_y]} { error "$master_name has no read pin named $read_pins" }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set mean_y [expr {[tcl::mathop::+ {*}$read_y] / [llength $read_y]}]
  return [list [expr {$mean_x < [$master getWidth] / 2.0 ? "west" : "east"}] \
               [expr {$mean_y < [$master getHeight] / 2.0 ? "south" : "north"}]]
}
set read_pins {rd_out* rdata_out*}

# Choose the orientation that puts the pins and the read pins on the wanted sides
proc orientation {master_name pin_side read_side} {
  lassign [drawn_sides $master_name] drawn_pin_side drawn_read_side
  set flip_x [expr {$pin_side ne $drawn_pin_side}]
  set flip_y [expr {$read_side ne $drawn_read_side}]
  return [dict get {00 R0 10 MY 01 MX 11 R180} $flip_x$flip_y]
}

# Place a macro at core coordinates; place_macro puts its pins on the tracks
proc put_macro {inst x y orient} {
  global core_margin site_width row_height
  set x [expr {$core_margin + [snap $x $site_width]}]
  set y [expr {$core_margin + [snap $y $row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Collect the macros by master and by the indices in their names
set data_macros [dict create]
set tag_macros [dict create]
set buffer_macros [dict create]
set payload_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![string match *.macro $name]} { error "macro $name is not the instance 'macro' of a wrapper" }
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {part\[(\d+)\]} $name -> part] || ![regexp {way\[(\d+)\]} $name -> way]} {
        error "data macro $name names no part and way"
      }
      dict set data_macros $part,$way $inst
    }
    fakeram7_256x34 {
      if {![regexp {way\[(\d+)\]} $name -> way]} { error "tag macro $name names no way" }
      dict set tag_macros $way $inst
    }
    fakeram7_64x256 {
      if {![regexp {bank\[(\d+)\]} $name -> bank]} { error "line-buffer macro $name names no bank" }
      dict set buffer_macros $bank $inst
    }
    fakeregfile_64x64 { lappend payload_macros $inst }
    default { error "unexpected macro $name" }
  }
}
foreach {what found expected} [list data [dict size $data_macros] 16 tag [dict size $tag_macros] 4 \
                                 "line-buffer" [dict size $buffer_macros] 2 payload [llength $payload_macros] 1] {
  if {$found != $expected} { error "found $found $what macros, expected $expected" }
}

# Place each part's four ways as two facing pairs across pin channels, read pins toward the centre channel.
# West quadrants are laid from the PLL gap going west, east quadrants from it going east.
set west_slots [list [snap [expr {$gap_west - $data_width}] $site_width down]]
foreach step [list [expr {$pin_channel + $data_width}] $data_width [expr {$pin_channel + $data_width}]] {
  set west_slots [linsert $west_slots 0 [snap [expr {[lindex $west_slots 0] - $step}] $site_width down]]
}
set east_slots [list [snap $gap_east $site_width up]]
foreach step [list [expr {$data_width + $pin_channel}] $data_width [expr {$data_width + $pin_channel}]] {
  lappend east_slots [snap [expr {[lindex $east_slots end] + $step}] $site_width up]
}
dict for {part quadrant} $part_quadrant {
  set slots [expr {[string index $quadrant 1] eq "W" ? $west_slots : $east_slots}]
  set north [expr {[string index $quadrant 0] eq "N"}]
  set y [expr {$north ? [snap $north_row $row_height down] : 0.0}]
  set read_side [expr {$north ? "south" : "north"}]
  for {set way 0} {$way < 4} {incr way} {
    set pin_side [expr {$way % 2 == 0 ? "east" : "west"}]
    put_macro [dict get $data_macros $part,$way] [lindex $slots $way] $y \
      [orientation fakeram_256x128 $pin_side $read_side]
  }
}

# Stand the tag column against quadrants NW and SW, pins facing west, read pins toward the centre channel
set tag_x [snap [expr {[lindex $west_slots 0] - $tag_width}] $site_width down]
set tag_rows [list \
  0 [snap [expr {$core_height - $tag_height}] $row_height down] south \
  1 [snap [expr {$core_height - 2 * $tag_height}] $row_height down] south \
  2 [snap $tag_height $row_height up] north \
  3 0.0 north]
foreach {way y read_side} $tag_rows {
  put_macro [dict get $tag_macros $way] $tag_x $y [orientation fakeram7_256x34 west $read_side]
}

# Put the line-buffer banks in the PLL gap: bank 0 above the keep-out halo, bank 1 at the north quadrants
set buffer_x [snap [expr {$centre_x - $buffer_width / 2}] $site_width]
set buffer_y0 [snap [expr {$keepout_height + $keepout_halo + $buffer_clearance}] $row_height up]
put_macro [dict get $buffer_macros 0] $buffer_x $buffer_y0 [orientation fakeram7_64x256 west north]
put_macro [dict get $buffer_macros 1] $buffer_x [snap $north_row $row_height down] \
  [orientation fakeram7_64x256 west south]

# Put the payload macro in the centre channel, east of the pending table's CAM
set payload_x [snap [expr {$west_zone_end + $payload_offset}] $site_width]
set payload_y [snap [expr {($core_height - $payload_height) / 2}] $row_height]
put_macro [lindex $payload_macros 0] $payload_x $payload_y [orientation fakeregfile_64x64 west south]

# Check every macro: inside the core, on the grid, clear of the others and of the keep-out
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set keepout_box [list \
  [expr {round(($core_margin + $centre_x - $keepout_width / 2 - $keepout_halo) * $dbu)}] 0 \
  [expr {round(($core_margin + $centre_x + $keepout_width / 2 + $keepout_halo) * $dbu)}] \
  [expr {round(($core_margin + $keepout_height + $keepout_halo) * $dbu)}]]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} { error "macro $name is off the manufacturing grid" }
  lassign $keepout_box k1 k2 k3 k4
  if {$x1 < $k3 && $x2 > $k1 && $y1 < $k4 && $y2 > $k2} { error "macro $name reaches into the PLL keep-out" }
  foreach {other other_edges} $boxes {
    lassign $other_edges o1 o2 o3 o4
    if {$x1 < $o3 && $x2 > $o1 && $y1 < $o4 && $y2 > $o2} { error "macro $name overlaps $other" }
  }
  lappend boxes $name $edges
  $inst setPlacementStatus FIRM
}
puts "Placed [expr {[llength $boxes] / 2}] macros"

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the keep-out and its halo for cells, and for wires on M1 to M7 down to the die edge
lassign $keepout_box k1 k2 k3 k4
odb::dbBlockage_create $block $k1 [expr {round($core_margin * $dbu)}] $k3 $k4
# Each layer's obstruction is snapped outward to that layer's track grid, so that its edges fall on tracks
# and a wire beside them keeps the layer's spacing (run 4 left one M6 spacing marker beside the west edge at
# x 131.951 um, off the M6 grid)
proc grid_floor {coords value} {
  set best {}
  foreach c $coords { if {$c <= $value && ($best eq {} || $c > $best)} { set best $c } }
  if {$best eq {}} { error "no track at or below $value" }
  return $best
}
proc grid_ceil {coords value} {
  set best {}
  foreach c $coords { if {$c >= $value && ($best eq {} || $c < $best)} { set best $c } }
  if {$best eq {}} { error "no track at or above $value" }
  return $best
}
for {set level 1} {$level <= 7} {incr level} {
  set layer [$tech findLayer M$level]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} { error "no track grid on M$level" }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set o1 [grid_floor $xs $k1]
  set o3 [grid_ceil $xs $k3]
  set o4 [grid_ceil $ys $k4]
  odb::dbObstruction_create $block $layer $o1 $k2 $o3 $o4
  puts [format "Keep-out obstruction on M%d: %.3f %.3f %.3f %.3f um" $level \
    [expr {$o1 / double($dbu)}] [expr {$k2 / double($dbu)}] [expr {$o3 / double($dbu)}] [expr {$o4 / double($dbu)}]]
}

# Cut the rows that cross the keep-out and its halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $k4 || [$box yMax] <= $k2 || [$box xMin] >= $k3 || [$box xMax] <= $k1} continue
  set site_dbu [$site_master getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x [$box xMin]
  set row_y [$box yMin]
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($k1 - $row_x) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_master $row_x $row_y $orient HORIZONTAL $west_sites $site_dbu
  }
  set east_x [expr {$row_x + int(ceil(double($k3 - $row_x) / $site_dbu)) * $site_dbu}]
  set east_sites [expr {($row_end - $east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site_master $east_x $row_y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Assign the pins to their edges; buses keep their bit order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} { lappend names $name }
  }
  return [lsort -dictionary $names]
}
proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}
set die_centre_x [expr {$core_margin + $centre_x}]
set die_mid_y [expr {$die_height / 2}]
# Pins stay a micron clear of the keep-out obstruction: a pin on its edge breaks metal spacing
set pin_keepout_clearance 1.0
set pin_regions [list \
  lnk_rx_* [span left $die_mid_y $die_height] \
  lnk_tx_* [span left 0 $die_mid_y] \
  emu_in_* [span right $die_mid_y $die_height] \
  emu_out_* [span right 0 $die_mid_y] \
  scan_* [span top [expr {$core_margin + $gap_west}] $die_centre_x] \
  test_mode [span top [expr {$core_margin + $gap_west}] $die_centre_x] \
  cfg_* [span top $die_centre_x [expr {$core_margin + $gap_east}]] \
  stop_* [span top [expr {$core_margin + $east_zone_start}] $die_width] \
  clk_core [span bottom [expr {$die_centre_x - $gap_width / 2 + 2}] [expr {$die_centre_x - $gap_width / 2 + 3}]] \
  rst_core_n [span bottom [expr {$die_centre_x - $gap_width / 2}] [expr {$die_centre_x - $gap_width / 2 + $clock_corridor - $pin_keepout_clearance}]] \
  clk_cfg [span bottom [expr {$die_centre_x + $gap_width / 2 - 3}] [expr {$die_centre_x + $gap_width / 2 - 2}]] \
  rst_cfg_n [span bottom [expr {$die_centre_x + $gap_width / 2 - $clock_corridor + $pin_keepout_clearance}] [expr {$die_centre_x + $gap_width / 2}]] \
  clk_emu [span bottom [expr {$core_margin + $east_zone_start + 10}] [expr {$core_margin + $east_zone_start + 11}]] \
  rst_emu_n [span bottom [expr {$core_margin + $east_zone_start}] $die_width]]
set assigned {}
foreach {pattern region} $pin_regions {
  set names [ports_like $pattern]
  if {![llength $names]} { error "no port matches $pattern" }
  set_io_pin_constraint -region $region -pin_names $names
  lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $assigned} { error "port [$bterm getName] has no edge" }
}
# Group the buses in bit order, at most 128 bits to a group
foreach bus {lnk_rx_data lnk_rx_hdr lnk_tx_data lnk_tx_hdr emu_in_data emu_out_data cfg_addr cfg_wdata cfg_rdata} {
  set bits [ports_like "${bus}\\\[*"]
  for {set first 0} {$first < [llength $bits]} {incr first 128} {
    set_io_pin_constraint -group -order -pin_names [lrange $bits $first [expr {$first + 127}]]
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_min_distance \
  -exclude [span bottom [expr {$die_centre_x - $keepout_width / 2 - $keepout_halo - $pin_keepout_clearance}] \
                         [expr {$die_centre_x + $keepout_width / 2 + $keepout_halo + $pin_keepout_clearance}]]

# Report the floorplan
set report [open $build_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $logic_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100 * ($logic_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "west_zone_um 0 %.3f" $west_zone_end]
puts $report [format "pll_gap_um %.3f %.3f" $gap_west $gap_east]
puts $report [format "east_zone_um %.3f %.3f" $east_zone_start $core_width]
puts $report [format "centre_channel_um %.3f %.3f" $data_height $north_row]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu - $core_margin}] [expr {double([$box yMin]) / $dbu - $core_margin}]]
}
close $report

save_stage floorplan
