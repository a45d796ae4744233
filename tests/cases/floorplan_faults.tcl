# Damaged copies of the placed design
set build_dir $::env(FLOW_BUILD)
set fault $::env(FAULT)
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$build_dir/place.odb"}]
set fault_dir [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "$build_dir/faults"}]
read_db $source
set tech [[ord::get_db] getTech]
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
  slvt_share {
    # Swap two logic cells in five to their SLVT twins
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [incr count] % 5 > 1} { continue }
      set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
      if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
  }
  utilization {
    # Add unconnected buffers until cells and macros cover 75% of the core
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set added 0
    while {$area < 0.75 * $core_area} {
      set inst [odb::dbInst_create $block $buffer spare_buffer_$added]
      $inst setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {[$core yMin] + 120 * $dbu}]
      $inst setPlacementStatus PLACED
      set area [expr {$area + $buffer_area}]
      incr added
    }
  }
  keepout_wire {
    # Route a piece of a signal net on M3 through the keep-out
    set net [$block findNet scan_en]
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $centre_x [expr {[$core yMin] + 5 * $dbu}]
    $encoder addPoint $centre_x [expr {[$core yMin] + 20 * $dbu}]
    $encoder end
  }
  keepout_strap {
    # Run a ground strap on M5 across the keep-out
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$centre_x - 60}] [$core yMin] [expr {$centre_x + 60}] \
      [expr {[$core yMin] + 30 * $dbu}] STRIPE
  }
  signal_m8 {
    # Route a piece of a signal net on M8 over the west zone
    set net [$block findNet scan_en]
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [expr {[$core yMin] + 150 * $dbu}]
    $encoder addPoint [expr {[$core xMin] + 20 * $dbu}] [expr {[$core yMin] + 150 * $dbu}]
    $encoder end
  }
  supply_m3 {
    # Run a supply strap on M3 over the east zone
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M3] [expr {[$core xMax] - 10 * $dbu}] [expr {[$core yMin] + 50 * $dbu}] \
      [expr {[$core xMax] - 10 * $dbu + 72}] [expr {[$core yMin] + 150 * $dbu}] STRIPE
  }
  clock_detour {
    # Send the emulator clock of one register through twenty more buffers
    foreach inst [$block getInsts] {
      set pin [$inst findITerm CLK]
      if {[string match SDFH* [[$inst getMaster] getName]] && [string match *clk_emu* [[$pin getNet] getName]]} break
    }
    set net [$pin getNet]
    puts "Detour in front of [$inst getName] on [$net getName]"
    lassign [$inst getLocation] x y
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    $pin disconnect
    for {set k 0} {$k < 20} {incr k} {
      set stage [odb::dbInst_create $block $buffer clock_detour_$k]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $net
      set net [odb::dbNet_create $block clock_detour_net_$k]
      $net setSigType CLOCK
      [$stage findITerm Y] connect $net
    }
    $pin connect $net
  }
  default { error "unknown fault $fault" }
}

file mkdir $fault_dir/$fault
write_db $fault_dir/$fault/[file tail $source]
