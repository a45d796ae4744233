# Scan flip-flops

# Return the scan twin of a flip-flop master, or "" for a cell with none
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}

# Read the reset synchronizer instances that synthesis listed
proc read_reset_syncs {file_name} {
  set handle [open $file_name]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $names]} { error "$file_name lists no reset synchronizer" }
  return $names
}

# Tell whether an instance lies inside one of the reset synchronizers
proc in_reset_sync {instance_name reset_syncs} {
  set plain [string map {\\ ""} $instance_name]
  foreach sync $reset_syncs {
    if {[string match "$sync.*" $plain]} { return 1 }
  }
  return 0
}

# Tell whether a master is a flip-flop or latch without scan
proc plain_register {master} {
  return [regexp {^(DFF|DLL|DHL|ASYNC_DFF)} [$master getName]]
}

# Follow a clock pin back through clock gates, buffers and inverters to its port
proc clock_source {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Replace every plain flip-flop outside the reset synchronizers by its scan twin, and return the new ones.
# A twin with only QN where the flop had Q gets an inverter behind it.
proc swap_scan_flops {reset_syncs scan_enable inverter} {
  set block [ord::get_db_block]
  set swapped {}
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![plain_register $master] || [in_reset_sync [$inst getName] $reset_syncs]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} { error "register [$inst getName] ([$master getName]) has no scan twin" }
    set twin [[ord::get_db] findMaster $twin_name]
    set name [$inst getName]
    set flop [odb::dbInst_create $block $twin ${name}_scan]
    lassign [$inst getLocation] x y
    $flop setOrient [$inst getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    foreach pin {D CLK} {
      [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$flop findITerm SE] connect $scan_enable
    if {[$inst findITerm QN] ne "NULL"} {
      set output [[$inst findITerm QN] getNet]
      if {$output ne "NULL"} { [$flop findITerm QN] connect $output }
    } else {
      set true_net [[$inst findITerm Q] getNet]
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted_net
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] ${name}_q_inverter]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $inverted_net
      if {$true_net ne "NULL"} { [$gate findITerm Y] connect $true_net }
      incr inverted
    }
    odb::dbInst_destroy $inst
    $flop rename $name
    lappend swapped $flop
  }
  puts "Scan swap: [llength $swapped] flip-flops, $inverted with an inverter on Q"
  return $swapped
}

# Return the net that a flop's QN drives, creating one for an unloaded output
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into one chain per scan_in bit, each within one clock domain, in snake order of
# placement. Falling-edge flops lead their chain, and no chain ends on a synchronizer's first stage.
proc stitch_chains {flops scan_in scan_out buffer report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_count [llength $scan_in]

  # Sort the flops by clock
  set domains [dict create]
  foreach flop $flops {
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock eq ""} { error "scan flop [$flop getName] has no clock port behind it" }
    dict lappend domains $clock $flop
  }
  if {[dict size $domains] > $chain_count} { error "[dict size $domains] clock domains but $chain_count chains" }

  # Share the chains by flop count, at least one for each domain
  set shares [dict create]
  dict for {clock members} $domains { dict set shares $clock 1 }
  for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set best ""
    dict for {clock members} $domains {
      set load [expr {double([llength $members]) / [dict get $shares $clock]}]
      if {$best eq "" || $load > $best_load} { set best $clock; set best_load $load }
    }
    dict incr shares $best
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
  set chain 0
  foreach clock [lsort [dict keys $domains]] {
    # Order the domain's flops in 10 um bands, west to east and back
    set keyed {}
    foreach flop [dict get $domains $clock] {
      lassign [$flop getLocation] x y
      set band [expr {int($y / (10.0 * $dbu))}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set parts [dict get $shares $clock]
    set size [expr {int(ceil(double([llength $ordered]) / $parts))}]
    for {set part 0} {$part < $parts} {incr part} {
      set falling {}
      set rising {}
      foreach flop [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        if {[string match SDFL* [[$flop getMaster] getName]]} { lappend falling $flop } else { lappend rising $flop }
      }
      set members [concat $falling $rising]

      # Move the last flop that is no synchronizer first stage to the end
      if {[string match *meta_q* [[lindex $members end] getName]]} {
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
          if {![string match *meta_q* [[lindex $members $index] getName]]} break
        }
        if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      }

      # Connect scan_in, each flop's QN to the next SI, and the last QN through a buffer to scan_out
      set input [lindex $scan_in $chain]
      set net [$input getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
      }
      foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
      }

      # Free scan_out from the constant the RTL gives it
      set output [lindex $scan_out $chain]
      set old_net [$output getNet]
      if {$old_net ne "NULL"} {
        $output disconnect
        set loads 0
        foreach iterm [$old_net getITerms] { incr loads [$iterm isInputSignal] }
        if {!$loads && ![llength [$old_net getBTerms]]} {
          foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
          }
          odb::dbNet_destroy $old_net
        }
      }
      set out_net [odb::dbNet_create $block scan_chain${chain}_out]
      $output connect $out_net
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] scan_chain${chain}_out_buffer]
      lassign [[lindex $members end] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $net
      [$gate findITerm Y] connect $out_net
      puts $report [format "%-6d %-10s %7d  %s ... %s" $chain $clock [llength $members] \
        [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [[lindex $members end] getName]]]
      incr chain
    }
  }
  close $report
  puts "Scan chains: $chain stitched, table in $report_file"
}
