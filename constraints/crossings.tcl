# Clock-domain crossings

set register_clock [register_clocks]

# Bound each crossing into the given pins to one period of the faster clock; return the count made
proc bound_crossings {what targets} {
  global clock_period port_clock port_delay
  set made 0
  dict for {target pins} $targets {
    lassign [crossing_sources $pins] clocks ports
    foreach source $clocks {
      if {$source eq $target} continue
      set period [expr {min([dict get $clock_period $source], [dict get $clock_period $target])}]
      puts "Crossing $what: $source to $target, [llength $pins] pins, $period ps"
      # Bound the crossing to one period of the faster clock; the synchronizer or the handshake absorbs the skew
      set_max_delay $period -ignore_clock_latency -from [get_clocks $source] -to $pins
      # Check no hold across asynchronous clocks, for the same reason
      set_false_path -hold -from [get_clocks $source] -to $pins
      incr made
    }
    set port_groups [dict create]
    foreach port $ports {
      set source [dict get $port_clock $port]
      if {$source eq $target} continue
      set period [expr {min([dict get $clock_period $source], [dict get $clock_period $target])}]
      dict lappend port_groups [expr {[dict get $port_delay $port] + $period}] $port
    }
    dict for {limit names} $port_groups {
      puts "Crossing $what: [llength $names] ports to $target, $limit ps"
      # Bound ports read straight into another domain to their outside delay plus one period of the faster clock
      set_max_delay $limit -ignore_clock_latency -from [get_ports $names] -to $pins
      # Check no hold across asynchronous clocks, for the same reason
      set_false_path -hold -from [get_ports $names] -to $pins
      incr made
    }
  }
  return $made
}

# Sort the register pins of some instances by clock
proc pins_by_clock {instance_pattern pin_kind} {
  global register_clock
  set found [dict create]
  dict for {instance clock} $register_clock {
    if {![string match $instance_pattern $instance]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells $instance]] {
      set port [get_property $pin lib_pin_name]
      if {($pin_kind eq "data" && $port eq "D") || ($pin_kind eq "async" && $port in {RESETN SETN})} {
        dict lappend found $clock $pin
      }
    }
  }
  return $found
}

# Synchronizer first stages (ra_sync meta_q) anywhere in the block
set first_stages [pins_by_clock *meta_q* data]
must_match "synchronizer first stages" [dict keys $first_stages]
if {![bound_crossings "into synchronizers" $first_stages]} {
  error "SDC: no crossing reaches a synchronizer first stage"
}

# FIFO words and handshake data held in the emulator bridge and the configuration unit, wherever they are read
proc bound_held {unit} {
  global register_clock port_clock clock_period
  set holders [dict create]
  dict for {instance clock} $register_clock {
    if {[string match $unit.* $instance] && ![string match *meta_q* $instance]} { dict lappend holders $clock $instance }
  }
  must_match "registers of $unit" [dict keys $holders]
  set made 0
  dict for {source instances} $holders {
    set cells [get_cells $instances]
    set readers [dict create]
    foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only -flat] {
      set name [get_full_name $pin]
      set instance [regsub {/[^/]+$} $name ""]
      if {[dict exists $port_clock $name]} {
        set target [dict get $port_clock $name]
      } elseif {[dict exists $register_clock $instance] && ![string match *meta_q* $instance]} {
        set target [dict get $register_clock $instance]
      } else {
        continue
      }
      if {$target ne $source} { dict lappend readers $target $pin }
    }
    dict for {target pins} $readers {
      set period [expr {min([dict get $clock_period $source], [dict get $clock_period $target])}]
      puts "Crossing held in $unit: $source to $target, [llength $pins] pins, $period ps"
      # Bound the read of held words to one period of the faster clock; a synchronized pointer or handshake selects them
      set_max_delay $period -ignore_clock_latency -from $cells -to $pins
      # Check no hold across asynchronous clocks, for the same reason
      set_false_path -hold -from $cells -to $pins
      incr made
    }
  }
  return $made
}
foreach unit {emu_bridge config} {
  if {![bound_held $unit]} { error "SDC: no crossing leaves the registers of $unit" }
}

# Reset synchronizers released from another domain
bound_crossings "into reset synchronizers" [pins_by_clock * async]
