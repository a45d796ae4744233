# Clock skew and insertion delay at one corner
source flow/settings/common.tcl

# Keep the corner under a name of its own, because the constraints loop over the flow's corners in a
# global variable called corner and leave it at ff
set report_corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_ODB)
set report_path $::env(CLOCK_REPORT)
set_thread_count 2
set report [open $report_path w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc give_up {message} {
  say "FAIL  $::report_corner: $message"
  close $::report
  exit 1
}

# Map the typical corner, which the flow itself never times
dict set corner_code tt TT
if {![dict exists $corner_code $report_corner]} { give_up "unknown corner $report_corner" }

# Stop when a library of the corner is missing
set libraries [concat [stdcell_libs $report_corner] [macro_libs]]
set missing {}
foreach library $libraries {
  if {![file exists $library]} { lappend missing [file tail $library] }
}
if {[llength $missing]} { give_up "[llength $missing] libraries missing, first [lindex $missing 0]" }
if {![file exists $database]} { give_up "no database $database" }

# Read the database and the corner's libraries
suppress_message STA 1212
read_db $database
foreach library $libraries { read_liberty $library }
source $platform_dir/setRC.tcl

# Time the built tree with propagated clocks, without the OCV derates, so that the figures are the
# tree's own delays at this corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

# Take the corner's extracted parasitics when the flow wrote them. The kit has one set of extraction
# rules, so the typical corner, which the flow does not extract, reads the flow's single final.spef.
set spef [file dirname $database]/final_$report_corner.spef
if {![file exists $spef]} { set spef [file dirname $database]/final.spef }
if {[file tail $database] eq "final.odb" && [file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  # Estimate clock wires on the flow's own clock layer, as the clock tree stage does
  load_settings cts
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as $clock_wire_layer"
}
say "Clock trees of $database at $report_corner, [llength $libraries] libraries, parasitics: $parasitics"

# Sort the clock pins into registers and macros, by clock. The register search finds only one clock pin
# of a two-clock macro, so the macros' pins are taken from the macros themselves.
set sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} { continue }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks "[get_name $clock] registers" $pin
  }
}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == $master"]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} { continue }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks "[get_name $clock] macros" $pin
    }
  }
}

# Count the buffers and inverters between a clock port and its sinks
proc tree_stages {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pending [list $net]
  set seen [dict create]
  set buffers 0
  set inverters 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
      }
      # Pass over the dummy loads that the tree builder hangs on leaf nets, which drive nothing
      if {[regexp {^(BUF|HB)} $master]} {
        incr buffers
      } elseif {[regexp {^(INV|CKINV)} $master] && [llength $outputs]} {
        incr inverters
      } elseif {![string match ICG* $master]} {
        continue
      }
      lappend pending {*}$outputs
    }
  }
  return [list $buffers $inverters]
}

# Collect the latency of the rising edge at each sink of a clock
proc latencies {clock pins} {
  set period [get_property [get_clocks $clock] period]
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < 0 || $arrival >= $period} {
      error "latency '$arrival' at [get_full_name $pin] is not within one period"
    }
    lappend times $arrival
  }
  return $times
}

proc statistics {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# Report each clock against its budgets: skew within 5% of the period and insertion delay within half of it
set failed 0
foreach clock {clk_core clk_emu clk_cfg} {
  set period [get_property [get_clocks $clock] period]
  set skew_budget [expr {0.05 * $period}]
  set insertion_budget [expr {0.5 * $period}]
  set problems {}

  if {![get_property [get_clocks $clock] is_propagated]} { lappend problems "ideal clock" }
  lassign [tree_stages $clock] buffers inverters
  if {$buffers == 0} { lappend problems "no clock buffers between the port and the sinks" }
  # Refuse an inverter in the tree, because the rise at its sinks would come from the falling edge
  if {$inverters} { lappend problems "$inverters inverters in the tree, which this report does not follow" }
  set registers [expr {[dict exists $sinks "$clock registers"] ? [dict get $sinks "$clock registers"] : {}}]
  set macros [expr {[dict exists $sinks "$clock macros"] ? [dict get $sinks "$clock macros"] : {}}]
  if {![llength $registers]} { lappend problems "no register clock pin on this clock" }
  if {[llength $problems] || [catch {
    set register_times [latencies $clock $registers]
    set all_times [concat $register_times [latencies $clock $macros]]
  } message]} {
    if {![llength $problems]} { lappend problems $message }
    say "FAIL  $clock $report_corner: [join $problems {, }]"
    set failed 1
    continue
  }

  lassign [statistics $register_times] count low mean high skew
  lassign [statistics $all_times] all_count all_low all_mean all_high all_skew
  if {$all_low <= 0.0} { lappend problems "zero latency at a sink" }
  set all_pins [concat $registers $macros]
  set earliest [get_full_name [lindex $all_pins [lsearch -exact -real $all_times $all_low]]]
  set latest [get_full_name [lindex $all_pins [lsearch -exact -real $all_times $all_high]]]

  say ""
  say [format "%s at %s: period %.0f ps, %d clock buffers" $clock $report_corner $period $buffers]
  say [format "  %-22s %6s %9s %9s %9s %9s" Sinks Count "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]
  say [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" registers $count $low $mean $high $skew]
  say [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" "registers and macros" $all_count $all_low $all_mean $all_high \
    $all_skew]
  say [format "  %-22s %6s %9s %9s %9.1f %9.1f" budget "" "" "" $insertion_budget $skew_budget]
  say "  earliest sink $earliest, latest $latest"

  if {$skew > $skew_budget} { lappend problems [format "register skew %.1f ps" $skew] }
  if {$all_skew > $skew_budget} { lappend problems [format "skew with macros %.1f ps" $all_skew] }
  if {$all_high > $insertion_budget} { lappend problems [format "insertion delay %.1f ps" $all_high] }
  set summary [format "skew %.1f ps, %.1f ps with %d macro pins, insertion delay %.1f to %.1f ps" \
    $skew $all_skew [llength $macros] $all_low $all_high]
  if {[llength $problems]} {
    say "FAIL  $clock $report_corner: [join $problems {, }] ($summary)"
    set failed 1
  } else {
    say "PASS  $clock $report_corner: $summary"
  }
}

close $report
exit $failed
