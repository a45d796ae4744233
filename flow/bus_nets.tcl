# Bus nets of the bus plan (flow/settings/bus_plan.tcl), shared by the bus stage of the flow and the bus
# plan check. A bus's nets are traced from its input ports and from the output pins of its sources through
# logic to the first register D pin, macro pin or output port of the bus.

# Match an instance name against a pattern whose brackets are literal
proc name_matches {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Return a name without the escapes of its brackets
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Find the instances and ports whose names match any of the patterns
proc instances_like {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[name_matches $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[name_matches $pattern [plain_name $bterm]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Tell registers and clock gates from logic by the kit's cell names
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Decide whether a net reaches a sink of the bus: a register's D pin, a macro pin or one of the bus's ports.
# The loads that lead there are kept in load_kept for the spacing check.
proc reaches_sink {net} {
  global reach load_kept bus_port_names
  set key [$net getId]
  if {[info exists reach($key)]} { return $reach($key) }
  set reach($key) 0
  set kept {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend kept [list pin $iterm]
    } elseif {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend kept [list pin $iterm] }
    } else {
      set onward 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_sink [$output getNet]]} { set onward 1 }
      }
      if {$onward} { lappend kept [list pin $iterm] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [plain_name $bterm] in $bus_port_names} { lappend kept [list port $bterm] }
  }
  set load_kept($key) $kept
  set reach($key) [expr {[llength $kept] > 0}]
  return $reach($key)
}

# Collect the nets of a bus from its source nets forward
proc bus_nets {source_nets} {
  global reach load_kept
  set found [dict create]
  set queue $source_nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getId]] || ![reaches_sink $net]} continue
    dict set found [$net getId] $net
    foreach {kind load} [concat {*}$load_kept([$net getId])] {
      if {$kind ne "pin"} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $found]
}

# Return the routing shapes of a net as layer and box pairs: its detailed wires, else its global-route guides
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend shapes [[odb::dbWirePathShape_layer_get $path_shape] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend shapes [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Return the bus's port names, its source nets, and a note for each of its patterns that matches nothing
proc bus_sources {plan} {
  set port_names {}
  set source_nets {}
  set unmatched {}
  foreach bterm [ports_like [dict get $plan ports]] {
    lappend port_names [plain_name $bterm]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} { lappend source_nets [$bterm getNet] }
  }
  if {[llength [dict get $plan ports]] && ![llength $port_names]} {
    lappend unmatched "no port matches [dict get $plan ports]"
  }
  foreach source [dict get $plan sources] {
    lassign $source pattern pin_pattern
    set insts [instances_like [list $pattern]]
    if {![llength $insts]} { lappend unmatched "no instance matches $pattern" }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend source_nets [$iterm getNet]
        }
      }
    }
  }
  return [list $port_names $source_nets $unmatched]
}
