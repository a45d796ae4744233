# Queries shared by both modes

# Stop on a query that matches nothing, so that a renamed object can't drop a constraint
proc must_match {what objects} {
  if {![llength $objects]} { error "SDC: $what matches nothing" }
  return $objects
}

# Map each register instance to the clock at its clock pin
proc register_clocks {} {
  set found [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $name -cells] { dict set found [get_full_name $cell] $name }
  }
  return $found
}

# Return the clocks of the registers that launch paths into the pins, and the clocked ports that do
proc crossing_sources {pins} {
  global register_clock port_clock
  set clocks {}
  set ports {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set name [get_full_name $start]
    set instance [regsub {/[^/]+$} $name ""]
    if {[dict exists $port_clock $name]} {
      lappend ports $name
    } elseif {$instance ne $name && [dict exists $register_clock $instance]} {
      lappend clocks [dict get $register_clock $instance]
    }
  }
  return [list [lsort -unique $clocks] [lsort -unique $ports]]
}
