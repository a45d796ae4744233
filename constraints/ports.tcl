# Port budgets, drivers and loads

# Drive and load every port as the chip does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count each budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set port_clock [dict create]
set port_delay [dict create]

proc port_budget {clock delay patterns} {
  global outside port_clock port_delay
  if {![info exists outside($clock)]} { set outside($clock) [at_mean_arrival $clock] }
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  must_match "ports $patterns" [concat $inputs $outputs]
  if {[llength $inputs]} {
    set_input_delay {*}$outside($clock) -max $delay $inputs
    set_input_delay {*}$outside($clock) -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside($clock) -max $delay $outputs
    set_output_delay {*}$outside($clock) -min 0 $outputs
  }
  foreach port [concat $inputs $outputs] {
    dict set port_clock [get_full_name $port] $clock
    dict set port_delay [get_full_name $port] $delay
  }
}

# Link on clk_core
port_budget clk_core [dict get $budget link] {lnk_rx_* lnk_tx_*}

# Emulator and stop handshake on clk_emu
port_budget clk_emu [dict get $budget emulator] {emu_in_* emu_out_*}
port_budget clk_emu [dict get $budget stop] {stop_*}

# Configuration port on clk_cfg
port_budget clk_cfg [dict get $budget config] {cfg_*}

# Scan enable and test mode, with the core clock's share of the period
port_budget clk_core [expr {$test_fraction * [dict get $clock_period clk_core]}] {scan_en test_mode}

# Time each scan port against the clock of its chain; a chain not yet stitched counts as clk_core
set register_clock [register_clocks]
foreach port [must_match "scan ports" [get_ports {scan_in* scan_out*}]] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set chain_clock clk_core
  foreach pin $ends {
    set instance [regsub {/[^/]+$} [get_full_name $pin] ""]
    if {[dict exists $register_clock $instance]} { set chain_clock [dict get $register_clock $instance] }
  }
  port_budget $chain_clock [expr {$test_fraction * [dict get $clock_period $chain_clock]}] [get_full_name $port]
}

# Resets, with the test pins' share of their own clock
foreach {port clock} {rst_core_n clk_core rst_emu_n clk_emu rst_cfg_n clk_cfg} {
  port_budget $clock [expr {$test_fraction * [dict get $clock_period $clock]}] $port
  set reset [get_ports $port]
  # Bound the reset to one period of its clock: it is asserted asynchronously and released through a synchronizer
  set_max_delay [dict get $clock_period $clock] -ignore_clock_latency -from $reset
  # Check no hold on the reset, for the same reason
  set_false_path -hold -from $reset
}

# Time the resets through the handshake gates to the outputs from the mean clock arrival
#
# The input delay counts from a reference pin at the mean arrival, which -ignore_clock_latency keeps, while the
# output delay counts from the bare clock edge. The bound is moved out by the mean arrival (the latest corner's
# in a session of several), so that the gates get the period less the two port budgets. The mean is taken when
# the SDC is read: after the parasitics in sign-off, before them in the flow, where the bound comes out tighter.
foreach {port clock} {rst_core_n clk_core rst_emu_n clk_emu rst_cfg_n clk_cfg} {
  set arrival 0.0
  foreach corner [expr {[info exists ::corners] ? $::corners : {{}}}] {
    set arrival [expr {max($arrival, [mean_clock_arrival $clock $corner])}]
  }
  set_max_delay [expr {[dict get $clock_period $clock] + $arrival}] -ignore_clock_latency \
    -from [get_ports $port] -to [all_outputs]
}
