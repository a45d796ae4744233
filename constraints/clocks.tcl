# Clocks, uncertainty and derates

# Create the three asynchronous clocks at their ports
foreach {name period} $clock_period {
  create_clock -name $name -period $period [must_match "clock port $name" [get_ports $name]]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate latency once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros by 10%, because their views are typical only
foreach master {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeregfile_64x64} {
  set cells [must_match "macro $master" [get_lib_cells */$master]]
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}
