# Damaged copies of the placed design
set build_dir $::env(FLOW_BUILD)
set fault $::env(FAULT)
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

switch $fault {
  keepout_cell {
    # Move one logic cell into the PLL keep-out
    foreach inst [$block getInsts] {
      if {[string match NAND2* [[$inst getMaster] getName]]} break
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $centre_x [expr {[$core yMin] + 10 * $dbu}]
  }
  macro_orientation {
    # Turn a north data macro upside down, so that its read pins face the die edge
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} break
    }
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
  pin_edge {
    # Put a link receive pin on the east edge
    place_pin -pin_name lnk_rx_valid -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] 100.0] \
      -pin_size {0.024 0.2}
  }
  pin_layer {
    # Put a configuration pin on M8
    place_pin -pin_name cfg_req -layer M8 -location [list [expr {double($centre_x) / $dbu + 5}] \
      [expr {double([$die yMax]) / $dbu}]] -pin_size {0.2 0.4}
  }
  plain_flop {
    # Add a flip-flop without scan
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] spare_plain_flop]
    $flop setLocation [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMin] + 100 * $dbu}]
    $flop setPlacementStatus PLACED
  }
  default { error "unknown fault $fault" }
}

file mkdir $build_dir/faults/$fault
write_db $build_dir/faults/$fault/place.odb
